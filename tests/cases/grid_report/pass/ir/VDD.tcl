set ::so::net "VDD"
set ::so::stem "VDD"
set ::so::volts "1.2"
set ::so::watts [list "cell_centre" "0.024" "cell_keepout" "0.018" "cell_south" "0.006"]
set ::so::ohms [list "TopVia1" "4.0" "TopMetal1" "0.021" "TopVia2" "2.2" "TopMetal2" "0.0145"]
set ::so::sources [list [list "TopMetal2" [list "160000" "495000" "170000" "505000"]] [list "TopMetal2" [list "830000" "495000" "840000" "505000"]]]
set ::so::odb "grid.odb"
analyze_power_grid -net $::so::net -voltage_file $::so::stem.voltage.csv -enable_em -em_outfile $::so::stem.current.csv

# Lodestar-MAP, scan capture mode

# scan_en is not held here: the tester lowers it after the last shift pulse
# and raises it after the capture pulse, and lodestar_test.sdc times it as a
# tester input. Its fall thus meets setup at the capture edge, and both
# edges meet hold, at the scan flops and at the clock gates' test enables.
# With scan_en free, this view also holds every shift path of the shift view.
source constraints/lodestar_test.sdc

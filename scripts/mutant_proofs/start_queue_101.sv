    // Power-up reset
    // As for mutant 1, both copies start in reset with clk low. scan_en is held at 0, as in
    // functional use, because it opens start_clock_gate on every clk edge.
    (* gclk *) wire formal_clock;
    reg first_step = 1'b1;

    always @(posedge formal_clock)
        first_step <= 1'b0;

    always @* begin
        if (first_step)
            assume (!rst_n && !clk);
        assume (!scan_en);
    end

    // Row 36 start queue
    // The entries fill in order. The mutant differs only on a push with third_valid set and
    // second_valid clear, which this rules out for the induction.
    always @* begin
        assert ((gold.select_2 & (gold.select_2 - 48'd1)) == 48'd0);
        if (gold.channel_rows[36].third_valid)
            assert (gold.channel_rows[36].second_valid);
        if (gold.channel_rows[36].second_valid)
            assert (gold.channel_rows[36].first_valid);
    end

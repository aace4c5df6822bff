    // Power-up reset
    // Both copies start in reset. In lodestar_core the deframer takes core_rst_n, which
    // core_reset_sync holds low for as long as rst_n is low, so every run of the chip begins so.
    // The trace also starts with clk low, so that the clock gate latches (row_clock_gate,
    // start_clock_gate) are open and start alike in both copies, as they are one latch on the chip.
    (* gclk *) wire formal_clock;
    reg first_step = 1'b1;

    always @(posedge formal_clock)
        first_step <= 1'b0;

    always @*
        if (first_step)
            assume (!rst_n && !clk);

    // Row 31 start queue
    // Bit 254 of next_start is first_address[6] of row 31 and bit 255 its first_valid. The
    // mutant may change the address only while the flag is clear.
    always @* begin
        assert ({gold_next_start[383:255], gold_next_start[253:0]} ==
                {gate_next_start[383:255], gate_next_start[253:0]});
        if (gold_next_start[255])
            assert (gold_next_start[254] == gate_next_start[254]);
    end

    // Copies of the address in the count check
    // select_2 is decoded from slot_index, so at most one row is read. The induction needs this
    // stated, because a second selected row would OR its valid flag onto row 31's address.
    always @* begin
        assert ((gold.select_2 & (gold.select_2 - 48'd1)) == 48'd0);
        assert (gold.channel_rows[31].first_address[5:0] == gate.channel_rows[31].first_address[5:0]);
        if (gold.channel_rows[31].first_valid)
            assert (gold.channel_rows[31].first_address[6] == gate.channel_rows[31].first_address[6]);
        if (gold.newest_valid_3)
            assert (gold.newest_address_3 == gate.newest_address_3);
        if (gold.newest_valid_4)
            assert (gold.newest_gap_4 == gate.newest_gap_4);
    end

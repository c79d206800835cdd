// Shift bench for the stitched netlist: a pattern through every scan chain

module scan_shift_bench;

    localparam int  CHAINS = 8;
    localparam int  PATTERN_BITS = 64;
    localparam time HALF_PERIOD = 20ns;

    logic        clk = 1'b0;
    logic        pclk = 1'b0;
    logic        rst_n = 1'b1;
    logic        presetn = 1'b1;
    logic        test_mode = 1'b1;
    logic        scan_en = 1'b1;
    logic [7:0]  scan_in = '0;
    logic [7:0]  scan_out;
    logic [31:0] prdata;
    logic        pready;
    logic        pslverr;
    logic        irq;

    cre dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .smp_valid (1'b0),
        .smp_data  (72'd0),
        .pclk      (pclk),
        .presetn   (presetn),
        .paddr     (12'd0),
        .psel      (1'b0),
        .penable   (1'b0),
        .pwrite    (1'b0),
        .pwdata    (32'd0),
        .prdata    (prdata),
        .pready    (pready),
        .pslverr   (pslverr),
        .irq       (irq),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // Shift clocks
    // Chains 0 to 6 shift on clk and chain 7 on pclk, both at the 25 MHz shift rate and in phase.
    always #HALF_PERIOD begin
        clk = !clk;
        pclk = !pclk;
    end

    // A different pattern for each chain, so that swapped chains show
    function automatic logic [PATTERN_BITS-1:0] pattern(int chain);
        logic [63:0] state;
        state = 64'h9e37_79b9_7f4a_7c15 * 64'(chain + 1);
        state = state ^ (state >> 29);
        state = state * 64'hbf58_476d_1ce4_e5b9;
        state = state ^ (state >> 32);
        return state | 64'd1;
    endfunction

    logic [PATTERN_BITS-1:0] patterns [CHAINS];
    int lengths [CHAINS];
    int longest;
    int errors [CHAINS];
    logic expected;
    int position;

    initial begin
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length_%0d=%%d", chain), lengths[chain]) || lengths[chain] < 1) begin
                $fatal(1, "SCAN SHIFT FAIL: no length for chain %0d", chain);
            end
            longest = lengths[chain] > longest ? lengths[chain] : longest;
            patterns[chain] = pattern(chain);
            errors[chain] = 0;
        end

        // Flush every chain with zeros
        @(negedge clk);
        repeat (longest + 8) @(negedge clk);

        // Shift the patterns in and compare what leaves each chain
        // At the negedge of cycle t, scan_out shows the bit that entered t - length cycles before.
        for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                position = cycle - lengths[chain];
                expected = position >= 0 && position < PATTERN_BITS ? patterns[chain][position] : 1'b0;
                if (scan_out[chain] !== expected) begin
                    if (errors[chain] == 0) begin
                        $display("chain %0d: cycle %0d scan_out %b, expected %b", chain, cycle, scan_out[chain],
                                 expected);
                    end
                    errors[chain]++;
                end
                scan_in[chain] = cycle < PATTERN_BITS ? patterns[chain][cycle] : 1'b0;
            end
            @(negedge clk);
        end

        // Result
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %0d: %0d flops, %0d mismatches", chain, lengths[chain], errors[chain]);
        end
        if (errors.sum() != 0) begin
            $fatal(1, "SCAN SHIFT FAIL: %0d mismatches", errors.sum());
        end
        $display("SCAN SHIFT PASS");
        $finish;
    end

endmodule

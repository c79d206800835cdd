// Four-state check of the control outputs after reset, on a gate-level netlist
`timescale 1ns / 100fs

module xcheck_bench;

    localparam real CLK_HALF_PERIOD = 4.3475;
    localparam real PCLK_HALF_PERIOD = 10.0;
    localparam time RESET_LENGTH = 400ns;
    localparam int  SETTLE_CYCLES = 30;
    localparam int  WINDOW_CYCLES = 60;
    localparam int  READ_START = 10;
    localparam int  READ_LIMIT = 40;
    localparam time WATCHDOG = 5us;

    logic        clk = 1'b0;
    logic        pclk = 1'b0;
    logic        rst_n = 1'b1;
    logic        presetn = 1'b1;
    logic [11:0] paddr = '0;
    logic        psel = 1'b0;
    logic        penable = 1'b0;
    logic        pwrite = 1'b0;
    logic [31:0] pwdata = '0;
    logic [31:0] prdata;
    logic        pready;
    logic        pslverr;
    logic        irq;
    logic [7:0]  scan_out;

    logic        skip_reset;
    logic        checking = 1'b0;
    int          pclk_edges = 0;
    int          clk_edges = 0;

    cre dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .smp_valid (1'b0),
        .smp_data  (72'd0),
        .pclk      (pclk),
        .presetn   (presetn),
        .paddr     (paddr),
        .psel      (psel),
        .penable   (penable),
        .pwrite    (pwrite),
        .pwdata    (pwdata),
        .prdata    (prdata),
        .pready    (pready),
        .pslverr   (pslverr),
        .irq       (irq),
        .test_mode (1'b0),
        .scan_en   (1'b0),
        .scan_in   (8'd0),
        .scan_out  (scan_out)
    );

    // Clocks
    always #(CLK_HALF_PERIOD) clk = !clk;
    always #(PCLK_HALF_PERIOD) pclk = !pclk;

    // Failure report
    task automatic fail(string message);
        $display("XCHECK FAIL: %s", message);
        $fatal(1);
    endtask

    // Control outputs
    // The gate-level netlist has no delays, so the outputs are read once the edge has settled.
    task automatic check_outputs(string clock_name, realtime edge_time);
        string where;

        where = $sformatf("after the %s edge at %0.3f ns", clock_name, edge_time);
        if ($isunknown(pready)) begin
            fail($sformatf("pready is %b %s", pready, where));
        end
        if ($isunknown(pslverr)) begin
            fail($sformatf("pslverr is %b %s", pslverr, where));
        end
        if ($isunknown(irq)) begin
            fail($sformatf("irq is %b %s", irq, where));
        end
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
            if ($isunknown(scan_out[bit_index])) begin
                fail($sformatf("scan_out[%0d] is %b %s", bit_index, scan_out[bit_index], where));
            end
        end
    endtask

    always @(posedge clk) begin
        realtime edge_time;

        if (checking) begin
            edge_time = $realtime;
            #10ps;
            check_outputs("clk", edge_time);
            clk_edges++;
        end
    end

    always @(posedge pclk) begin
        realtime edge_time;

        if (checking) begin
            edge_time = $realtime;
            #10ps;
            check_outputs("pclk", edge_time);
            pclk_edges++;
        end
    end

    // APB read
    // prdata is defined only in the pready cycle, so it is checked at the completing edge.
    task automatic read_register(input logic [11:0] address, output logic [31:0] data);
        int    wait_cycles;
        string where;

        @(negedge pclk);
        paddr = address;
        pwrite = 1'b0;
        psel = 1'b1;
        @(negedge pclk);
        penable = 1'b1;

        wait_cycles = 0;
        do begin
            @(posedge pclk);
            wait_cycles++;
            if (wait_cycles > READ_LIMIT) begin
                fail($sformatf("no pready on the read of 0x%03h by %0.3f ns", address, $realtime));
            end
        end while (pready !== 1'b1);

        where = $sformatf("at the pready edge of the read of 0x%03h at %0.3f ns", address, $realtime);
        if ($isunknown(prdata)) begin
            fail($sformatf("prdata is %h %s", prdata, where));
        end
        if ($isunknown(pslverr)) begin
            fail($sformatf("pslverr is %b %s", pslverr, where));
        end
        if (pslverr) begin
            fail($sformatf("pslverr is set %s", where));
        end
        data = prdata;

        @(negedge pclk);
        psel = 1'b0;
        penable = 1'b0;
    endtask

    initial begin
        logic [31:0] id;

        skip_reset = $test$plusargs("no_reset");

        // Both resets from time zero
        // The no_reset option leaves them high, which shows the check failing.
        if (!skip_reset) begin
            rst_n = 1'b0;
            presetn = 1'b0;
        end
        #(RESET_LENGTH);

        // Release away from the edges of each clock
        @(negedge pclk);
        presetn = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;

        repeat (SETTLE_CYCLES) begin
            @(posedge pclk);
        end

        // Checked window with one read of ID
        @(negedge pclk);
        checking = 1'b1;
        repeat (READ_START) begin
            @(posedge pclk);
        end
        read_register(12'h000, id);
        if (id[31:8] !== 24'h435245) begin
            fail($sformatf("ID reads 0x%08h at %0.3f ns", id, $realtime));
        end
        while (pclk_edges < WINDOW_CYCLES) begin
            @(posedge pclk);
        end
        #1ns;

        $display("XCHECK PASS: outputs known at %0d pclk and %0d clk edges, ID 0x%08h (LAGS %0d)",
                 pclk_edges, clk_edges, id, id[7:0]);
        $finish;
    end

    initial begin
        #(WATCHDOG);
        fail($sformatf("the bench did not reach its end by %0.3f ns", $realtime));
    end

endmodule

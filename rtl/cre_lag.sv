// One lag of a correlator channel. It holds its replica tap, multiplies the reflected sample by
// the conjugate of the tap (R5) and adds the product into 23-bit I and Q sums (R6), which load
// the product alone at the first sample of a dump while the old sums move to the shadow. Taps,
// product and sums have their own clock gates, and the reflected operands are forced to zero
// while the lag is off, so both multiplier operands of an idle lag hold still.

module cre_lag (
    input  logic        clk,
    input  logic        shadow_clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        lag_enable,
    input  logic        tap_shift,
    input  logic        tap_clear,
    input  logic [3:0]  tap_in_i,
    input  logic [3:0]  tap_in_q,
    output logic [3:0]  tap_i,
    output logic [3:0]  tap_q,
    input  logic        reflected_valid,
    input  logic        reflected_first,
    input  logic [2:0]  reflected_i,
    input  logic [2:0]  reflected_q,
    input  logic [3:0]  reflected_sum,
    input  logic [3:0]  reflected_difference,
    input  logic [3:0]  reflected_negated_i,
    input  logic        product_valid,
    input  logic        shadow_capture,
    input  logic [45:0] shadow_in,
    output logic [45:0] shadow_out
);

    logic               tap_clk;
    logic               product_clk;
    logic               sum_clk;
    (* keep *) logic [3:0] operand_i;
    (* keep *) logic [3:0] operand_q;
    (* keep *) logic [3:0] operand_sum;
    (* keep *) logic [3:0] operand_difference;
    (* keep *) logic [3:0] operand_negated_i;
    logic [15:0]        row_i;
    logic [15:0]        row_q;
    logic [7:0]         product_next_i;
    logic [7:0]         product_next_q;
    logic signed [7:0]  product_i;
    logic signed [7:0]  product_q;
    logic               product_first;
    logic signed [22:0] sum_i;
    logic signed [22:0] sum_q;

    // Clock gates
    cre_clock_gate u_tap_gate (
        .clk         (clk),
        .enable      (tap_shift),
        .test_enable (test_enable),
        .gated_clk   (tap_clk)
    );

    cre_clock_gate u_product_gate (
        .clk         (clk),
        .enable      (reflected_valid & lag_enable),
        .test_enable (test_enable),
        .gated_clk   (product_clk)
    );

    cre_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (product_valid & lag_enable),
        .test_enable (test_enable),
        .gated_clk   (sum_clk)
    );

    // Replica tap
    always_ff @(posedge tap_clk or negedge rst_n) begin
        if (!rst_n) begin
            tap_i <= '0;
            tap_q <= '0;
        end else begin
            tap_i <= tap_clear ? 4'd0 : tap_in_i;
            tap_q <= tap_clear ? 4'd0 : tap_in_q;
        end
    end

    // Operand isolation
    // The operands are kept as nets, so that synthesis puts the AND with the enable first on every reflected input.
    // Merged into the product logic, an inverter ahead of it toggled in disabled lags.
    assign operand_i = lag_enable ? {reflected_i[2], reflected_i} : 4'd0;
    assign operand_q = lag_enable ? {reflected_q[2], reflected_q} : 4'd0;
    assign operand_sum = lag_enable ? reflected_sum : 4'd0;
    assign operand_difference = lag_enable ? reflected_difference : 4'd0;
    assign operand_negated_i = lag_enable ? reflected_negated_i : 4'd0;

    // Conjugate product, R5
    // The taps are taken bit by bit with weights 1, 2, 4 and -8, so bit j of the I and Q taps
    // picks row j of each component from zero, the sample and the broadcast sums. Each row's sign
    // bit is inverted, so the sign offsets and the +1 of negating the last row fold into one
    // constant, -112 (144 in eight bits).
    always_comb begin
        for (int j = 0; j < 4; j++) begin
            case ({tap_q[j], tap_i[j]})
                2'b01: begin
                    row_i[4*j +: 4] = operand_i;
                    row_q[4*j +: 4] = operand_q;
                end
                2'b10: begin
                    row_i[4*j +: 4] = operand_q;
                    row_q[4*j +: 4] = operand_negated_i;
                end
                2'b11: begin
                    row_i[4*j +: 4] = operand_sum;
                    row_q[4*j +: 4] = operand_difference;
                end
                default: begin
                    row_i[4*j +: 4] = 4'd0;
                    row_q[4*j +: 4] = 4'd0;
                end
            endcase
        end
    end

    assign product_next_i = {4'd0, ~row_i[3], row_i[2:0]}
                          + {3'd0, ~row_i[7], row_i[6:4], 1'b0}
                          + {2'd0, ~row_i[11], row_i[10:8], 2'b0}
                          + {1'b0, row_i[15], ~row_i[14:12], 3'b0}
                          + 8'd144;
    assign product_next_q = {4'd0, ~row_q[3], row_q[2:0]}
                          + {3'd0, ~row_q[7], row_q[6:4], 1'b0}
                          + {2'd0, ~row_q[11], row_q[10:8], 2'b0}
                          + {1'b0, row_q[15], ~row_q[14:12], 3'b0}
                          + 8'd144;

    always_ff @(posedge product_clk or negedge rst_n) begin
        if (!rst_n) begin
            product_i <= '0;
            product_q <= '0;
            product_first <= 1'b0;
        end else begin
            product_i <= product_next_i;
            product_q <= product_next_q;
            product_first <= reflected_first;
        end
    end

    // Accumulators, R6
    always_ff @(posedge sum_clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_i <= '0;
            sum_q <= '0;
        end else begin
            sum_i <= (product_first ? 23'd0 : sum_i) + 23'(product_i);
            sum_q <= (product_first ? 23'd0 : sum_q) + 23'(product_q);
        end
    end

    // Shadow link
    always_ff @(posedge shadow_clk or negedge rst_n) begin
        if (!rst_n) begin
            shadow_out <= '0;
        end else begin
            shadow_out <= shadow_capture ? {sum_q, sum_i} : shadow_in;
        end
    end

endmodule

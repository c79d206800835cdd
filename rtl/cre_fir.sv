// The filter is a 16-tap FIR with symmetric 10-bit coefficients on the beam samples (stages F1
// to F4): pre-adders fold the symmetric taps, eight multipliers form the products, an adder
// tree sums them and the sum is rounded to 8 bits. Like the beamformer it shares one datapath
// between I and Q, with I in the cycle of in_valid and Q in the next, so in_q must hold one
// cycle longer than in_i. The histories shift only when a sample arrives.

module cre_fir (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        in_valid,
    input  logic [7:0]  in_i,
    input  logic [7:0]  in_q,
    input  logic [79:0] coef,
    output logic        out_valid,
    output logic [7:0]  out_i,
    output logic [7:0]  out_q
);

    logic               second_part;
    logic               fold_load;
    logic               fold_valid;
    logic               fold_part;
    logic               product_valid;
    logic               product_part;
    logic               sum_valid;
    logic               sum_part;
    logic signed [7:0]  history_i [15];
    logic signed [7:0]  history_q [15];
    logic signed [7:0]  tap [16];
    logic signed [8:0]  fold_next [8];
    logic signed [8:0]  fold [8];
    logic        [18:0] product_next [8];
    logic        [18:0] product [8];
    logic signed [21:0] filter_total;
    logic signed [13:0] filter_sum;
    logic signed [13:0] filter_offset;
    logic signed [12:0] filter_rounded;
    logic signed [7:0]  filter_saturated;
    logic               history_i_clk;
    logic               history_q_clk;
    logic               fold_clk;
    logic               product_clk;
    logic               sum_clk;
    logic               out_i_clk;
    logic               out_q_clk;
    logic [79:0]        sample_coef;
    logic               coef_change;
    logic               coef_clk;

    // Beat control
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            second_part   <= 1'b0;
            fold_valid    <= 1'b0;
            fold_part     <= 1'b0;
            product_valid <= 1'b0;
            product_part  <= 1'b0;
            sum_valid     <= 1'b0;
            sum_part      <= 1'b0;
            out_valid     <= 1'b0;
        end else begin
            second_part   <= in_valid;
            fold_valid    <= fold_load;
            fold_part     <= second_part;
            product_valid <= fold_valid;
            product_part  <= fold_part;
            sum_valid     <= product_valid;
            sum_part      <= product_part;
            out_valid     <= sum_valid & sum_part;
        end
    end

    assign fold_load = in_valid | second_part;

    // Sample histories
    cre_clock_gate u_history_i_gate (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (test_enable),
        .gated_clk   (history_i_clk)
    );

    cre_clock_gate u_history_q_gate (
        .clk         (clk),
        .enable      (second_part),
        .test_enable (test_enable),
        .gated_clk   (history_q_clk)
    );

    always_ff @(posedge history_i_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int j = 0; j < 15; j++) begin
                history_i[j] <= '0;
            end
        end else begin
            history_i[0] <= in_i;
            for (int j = 1; j < 15; j++) begin
                history_i[j] <= history_i[j-1];
            end
        end
    end

    always_ff @(posedge history_q_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int j = 0; j < 15; j++) begin
                history_q[j] <= '0;
            end
        end else begin
            history_q[0] <= in_q;
            for (int j = 1; j < 15; j++) begin
                history_q[j] <= history_q[j-1];
            end
        end
    end

    // F1 symmetric pre-adders
    assign tap[0] = second_part ? in_q : in_i;

    for (genvar j = 1; j < 16; j++) begin : g_tap
        assign tap[j] = second_part ? history_q[j-1] : history_i[j-1];
    end

    for (genvar k = 0; k < 8; k++) begin : g_fold
        assign fold_next[k] = tap[k] + tap[15-k];
    end

    cre_clock_gate u_fold_gate (
        .clk         (clk),
        .enable      (fold_load),
        .test_enable (test_enable),
        .gated_clk   (fold_clk)
    );

    always_ff @(posedge fold_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < 8; k++) begin
                fold[k] <= '0;
            end
        end else begin
            for (int k = 0; k < 8; k++) begin
                fold[k] <= fold_next[k];
            end
        end
    end

    // Coefficients of the current sample
    // A host write can land between the I and Q beats of the product stage. The multipliers read a
    // copy of the coefficients that follows the register file only while the fold register holds
    // no I part, so that both parts of every output sample use one set of coefficients.
    assign coef_change = (coef != sample_coef);

    cre_clock_gate u_coef_gate (
        .clk         (clk),
        .enable      (coef_change & ~(fold_valid & ~fold_part)),
        .test_enable (test_enable),
        .gated_clk   (coef_clk)
    );

    always_ff @(posedge coef_clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_coef <= '0;
        end else begin
            sample_coef <= coef;
        end
    end

    // F2 products
    // Each coefficient is recoded into five radix-4 Booth digits. The rows carry their top bit
    // inverted in place of a sign extension, and the constant takes those offsets back and adds
    // 2^18, so the register holds the product offset by 2^18.
    for (genvar k = 0; k < 8; k++) begin : g_product
        logic        [10:0] coefficient;
        logic signed [10:0] operand;
        logic        [10:0] row [5];
        logic        [4:0]  negate;
        logic        [18:0] row_sum;

        assign coefficient = {sample_coef[10*k +: 10], 1'b0};
        assign operand     = 11'(fold[k]);

        for (genvar i = 0; i < 5; i++) begin : g_digit
            logic [2:0]  digit;
            logic        single;
            logic        double;
            logic [10:0] magnitude;

            assign digit     = coefficient[2*i +: 3];
            assign single    = digit[1] ^ digit[0];
            assign double    = (digit == 3'b100) | (digit == 3'b011);
            assign magnitude = ({11{single}} & operand) | ({11{double}} & (operand << 1));
            assign row[i]    = magnitude ^ {11{digit[2]}} ^ 11'h400;
            assign negate[i] = digit[2];
        end

        always_comb begin
            row_sum = 19'h6ac00;
            for (int i = 0; i < 5; i++) begin
                row_sum = row_sum + (19'(row[i]) << (2*i)) + (19'(negate[i]) << (2*i));
            end
        end

        assign product_next[k] = row_sum;
    end

    cre_clock_gate u_product_gate (
        .clk         (clk),
        .enable      (fold_valid),
        .test_enable (test_enable),
        .gated_clk   (product_clk)
    );

    always_ff @(posedge product_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < 8; k++) begin
                product[k] <= '0;
            end
        end else begin
            for (int k = 0; k < 8; k++) begin
                product[k] <= product_next[k];
            end
        end
    end

    // F3 adder tree
    // The rounding offset of 256 leaves bits 7 to 0 of the sum without effect on the output, so
    // the register keeps bits 21 to 8 only. The eight product offsets add up to 2^21, which the
    // constant cancels modulo 2^22.
    assign filter_total = 22'h200000
                        + 22'(product[0]) + 22'(product[1]) + 22'(product[2]) + 22'(product[3])
                        + 22'(product[4]) + 22'(product[5]) + 22'(product[6]) + 22'(product[7]);

    cre_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (product_valid),
        .test_enable (test_enable),
        .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk or negedge rst_n) begin
        if (!rst_n) begin
            filter_sum <= '0;
        end else begin
            filter_sum <= filter_total[21:8];
        end
    end

    // F4 round half up and saturate
    assign filter_offset  = filter_sum + 14'sd1;
    assign filter_rounded = filter_offset[13:1];

    always_comb begin
        if (filter_rounded > 13'sd127) begin
            filter_saturated = 8'sd127;
        end else if (filter_rounded < -13'sd128) begin
            filter_saturated = -8'sd128;
        end else begin
            filter_saturated = 8'(filter_rounded);
        end
    end

    cre_clock_gate u_out_i_gate (
        .clk         (clk),
        .enable      (sum_valid & ~sum_part),
        .test_enable (test_enable),
        .gated_clk   (out_i_clk)
    );

    cre_clock_gate u_out_q_gate (
        .clk         (clk),
        .enable      (sum_valid & sum_part),
        .test_enable (test_enable),
        .gated_clk   (out_q_clk)
    );

    always_ff @(posedge out_i_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_i <= '0;
        end else begin
            out_i <= filter_saturated;
        end
    end

    always_ff @(posedge out_q_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_q <= '0;
        end else begin
            out_q <= filter_saturated;
        end
    end

endmodule

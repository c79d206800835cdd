// The normalizer scales a complex sample by an unsigned 12-bit gain and requantizes it, with
// rounding half up and saturation. It sums the output power over blocks of 1,024 samples and,
// when its AGC bit is set, steps the gain at the first sample of each block from the power of
// the block before last. The first stage holds the products, a second one the rounded value when
// STAGES = 3, and the last stage the output.

module cre_normalizer #(
    parameter int          IN_WIDTH   = 12,
    parameter int          OUT_WIDTH  = 4,
    parameter int          SHIFT      = 14,
    parameter int          LOW        = 8192,
    parameter int          HIGH       = 32768,
    parameter int          STAGES     = 3,
    parameter logic [11:0] GAIN_RESET = 12'd1024
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 test_enable,
    input  logic                 in_valid,
    input  logic [IN_WIDTH-1:0]  in_i,
    input  logic [IN_WIDTH-1:0]  in_q,
    input  logic                 agc_enable,
    input  logic                 gain_write,
    input  logic [11:0]          gain_write_data,
    output logic                 out_valid,
    output logic [OUT_WIDTH-1:0] out_i,
    output logic [OUT_WIDTH-1:0] out_q,
    output logic [11:0]          gain
);

    localparam int PRODUCT_WIDTH = IN_WIDTH + 12;
    localparam int OFFSET_WIDTH  = PRODUCT_WIDTH + 1;
    localparam int ROUNDED_WIDTH = OFFSET_WIDTH - SHIFT;
    localparam int SQUARE_WIDTH  = 2 * OUT_WIDTH;
    localparam int POWER_WIDTH   = SQUARE_WIDTH + 10;

    localparam int OUT_LIMIT     = 1 << (OUT_WIDTH - 1);

    localparam logic signed [OFFSET_WIDTH-1:0]  HALF       = OFFSET_WIDTH'(1) <<< (SHIFT - 1);
    localparam logic signed [ROUNDED_WIDTH-1:0] OUT_MAX    = ROUNDED_WIDTH'(OUT_LIMIT - 1);
    localparam logic signed [ROUNDED_WIDTH-1:0] OUT_MIN    = ROUNDED_WIDTH'(-OUT_LIMIT);
    localparam logic        [POWER_WIDTH-1:0]   POWER_LOW  = POWER_WIDTH'(LOW);
    localparam logic        [POWER_WIDTH-1:0]   POWER_HIGH = POWER_WIDTH'(HIGH);

    logic                            product_valid;
    logic                            product_last;
    logic signed [PRODUCT_WIDTH-1:0] product_i;
    logic signed [PRODUCT_WIDTH-1:0] product_q;
    logic signed [PRODUCT_WIDTH-1:0] product_i_next;
    logic signed [PRODUCT_WIDTH-1:0] product_q_next;
    logic signed [OFFSET_WIDTH-1:0]  offset_i;
    logic signed [OFFSET_WIDTH-1:0]  offset_q;
    logic signed [ROUNDED_WIDTH-1:0] rounded_i_next;
    logic signed [ROUNDED_WIDTH-1:0] rounded_q_next;
    logic signed [ROUNDED_WIDTH-1:0] rounded_i;
    logic signed [ROUNDED_WIDTH-1:0] rounded_q;
    logic                            rounded_valid;
    logic                            rounded_last;
    logic signed [OUT_WIDTH-1:0]     saturated_i;
    logic signed [OUT_WIDTH-1:0]     saturated_q;
    logic                            out_last;
    logic signed [OUT_WIDTH-1:0]     output_i;
    logic signed [OUT_WIDTH-1:0]     output_q;
    logic [9:0]                      block_count;
    logic                            block_first;
    logic                            block_last;
    logic [POWER_WIDTH-1:0]          power;
    logic [POWER_WIDTH-1:0]          power_next;
    logic signed [SQUARE_WIDTH-1:0]  square_i;
    logic signed [SQUARE_WIDTH-1:0]  square_q;
    logic                            power_high;
    logic                            power_low;
    logic                            step_high;
    logic                            step_low;
    logic                            step_apply;
    logic                            stepped_refresh;
    logic signed [12:0]              gain_step;
    logic signed [13:0]              gain_lowered;
    logic signed [13:0]              gain_raised;
    logic [11:0]                     gain_stepped_next;
    logic [11:0]                     gain_stepped;
    logic [11:0]                     gain_used;
    logic                            gain_load;
    logic                            product_clk;
    logic                            out_clk;
    logic                            power_clk;
    logic                            decision_clk;
    logic                            step_clk;
    logic                            stepped_clk;
    logic                            gain_clk;

    // First stage, products and block position
    assign block_first    = (block_count == 10'd0);
    assign block_last     = (block_count == 10'd1023);
    assign product_i_next = $signed({1'b0, gain_used}) * $signed(in_i);
    assign product_q_next = $signed({1'b0, gain_used}) * $signed(in_q);

    cre_clock_gate u_product_gate (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (test_enable),
        .gated_clk   (product_clk)
    );

    always_ff @(posedge product_clk or negedge rst_n) begin
        if (!rst_n) begin
            product_i    <= '0;
            product_q    <= '0;
            product_last <= 1'b0;
            block_count  <= '0;
        end else begin
            product_i    <= product_i_next;
            product_q    <= product_q_next;
            product_last <= block_last;
            block_count  <= block_count + 10'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
        end else begin
            product_valid <= in_valid;
        end
    end

    // Round half up
    assign offset_i       = product_i + HALF;
    assign offset_q       = product_q + HALF;
    assign rounded_i_next = offset_i[OFFSET_WIDTH-1:SHIFT];
    assign rounded_q_next = offset_q[OFFSET_WIDTH-1:SHIFT];

    if (STAGES == 3) begin : g_rounded_stage
        logic rounded_clk;

        cre_clock_gate u_rounded_gate (
            .clk         (clk),
            .enable      (product_valid),
            .test_enable (test_enable),
            .gated_clk   (rounded_clk)
        );

        always_ff @(posedge rounded_clk or negedge rst_n) begin
            if (!rst_n) begin
                rounded_i    <= '0;
                rounded_q    <= '0;
                rounded_last <= 1'b0;
            end else begin
                rounded_i    <= rounded_i_next;
                rounded_q    <= rounded_q_next;
                rounded_last <= product_last;
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                rounded_valid <= 1'b0;
            end else begin
                rounded_valid <= product_valid;
            end
        end
    end else begin : g_rounded_direct
        assign rounded_i     = rounded_i_next;
        assign rounded_q     = rounded_q_next;
        assign rounded_last  = product_last;
        assign rounded_valid = product_valid;
    end

    // Saturate
    always_comb begin
        if (rounded_i > OUT_MAX) begin
            saturated_i = OUT_MAX[OUT_WIDTH-1:0];
        end else if (rounded_i < OUT_MIN) begin
            saturated_i = OUT_MIN[OUT_WIDTH-1:0];
        end else begin
            saturated_i = rounded_i[OUT_WIDTH-1:0];
        end

        if (rounded_q > OUT_MAX) begin
            saturated_q = OUT_MAX[OUT_WIDTH-1:0];
        end else if (rounded_q < OUT_MIN) begin
            saturated_q = OUT_MIN[OUT_WIDTH-1:0];
        end else begin
            saturated_q = rounded_q[OUT_WIDTH-1:0];
        end
    end

    // Output stage
    cre_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (rounded_valid),
        .test_enable (test_enable),
        .gated_clk   (out_clk)
    );

    always_ff @(posedge out_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_i    <= '0;
            out_q    <= '0;
            out_last <= 1'b0;
        end else begin
            out_i    <= saturated_i;
            out_q    <= saturated_q;
            out_last <= rounded_last;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= rounded_valid;
        end
    end

    // Block power
    assign output_i   = out_i;
    assign output_q   = out_q;
    assign square_i   = output_i * output_i;
    assign square_q   = output_q * output_q;
    assign power_next = power + POWER_WIDTH'($unsigned(square_i))
                      + POWER_WIDTH'($unsigned(square_q));

    cre_clock_gate u_power_gate (
        .clk         (clk),
        .enable      (out_valid),
        .test_enable (test_enable),
        .gated_clk   (power_clk)
    );

    always_ff @(posedge power_clk or negedge rst_n) begin
        if (!rst_n) begin
            power <= '0;
        end else if (out_last) begin
            power <= '0;
        end else begin
            power <= power_next;
        end
    end

    // Decision from the last complete block
    cre_clock_gate u_decision_gate (
        .clk         (clk),
        .enable      (out_valid & out_last),
        .test_enable (test_enable),
        .gated_clk   (decision_clk)
    );

    always_ff @(posedge decision_clk or negedge rst_n) begin
        if (!rst_n) begin
            power_high <= 1'b0;
            power_low  <= 1'b0;
        end else begin
            power_high <= power_next > POWER_HIGH;
            power_low  <= power_next < POWER_LOW;
        end
    end

    // Step for the next block
    // As block B-1 ends at the input, the decision register still holds the power of block B-2,
    // because the end of block B-1 has not reached the output yet. Until block 0 has been summed
    // it holds neither flag, so blocks 0 and 1 keep the register value.
    cre_clock_gate u_step_gate (
        .clk         (clk),
        .enable      (in_valid & block_last),
        .test_enable (test_enable),
        .gated_clk   (step_clk)
    );

    always_ff @(posedge step_clk or negedge rst_n) begin
        if (!rst_n) begin
            step_high <= 1'b0;
            step_low  <= 1'b0;
        end else begin
            step_high <= power_high;
            step_low  <= power_low;
        end
    end

    // Stepped gain
    // It is registered so that the multiplier only sees a select at a block start. It follows the
    // step flags and a gain write one cycle later.
    assign gain_step    = {5'd0, gain[11:4]} + 13'sd1;
    assign gain_lowered = $signed({2'b00, gain}) - gain_step;
    assign gain_raised  = $signed({2'b00, gain}) + gain_step;

    always_comb begin
        if (step_high) begin
            gain_stepped_next = (gain_lowered < 14'sd1) ? 12'd1 : gain_lowered[11:0];
        end else begin
            gain_stepped_next = (gain_raised > 14'sd4095) ? 12'd4095 : gain_raised[11:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stepped_refresh <= 1'b0;
        end else begin
            stepped_refresh <= (in_valid & block_last) | gain_write;
        end
    end

    cre_clock_gate u_stepped_gate (
        .clk         (clk),
        .enable      (stepped_refresh),
        .test_enable (test_enable),
        .gated_clk   (stepped_clk)
    );

    always_ff @(posedge stepped_clk or negedge rst_n) begin
        if (!rst_n) begin
            gain_stepped <= '0;
        end else begin
            gain_stepped <= gain_stepped_next;
        end
    end

    // Gain of the current block
    // A gain written in the cycle before a block's first sample has not reached the stepped gain
    // yet, so that block takes the written gain unstepped.
    assign step_apply = block_first & agc_enable & (step_high | step_low) & ~stepped_refresh;
    assign gain_used  = step_apply ? gain_stepped : gain;
    assign gain_load  = gain_write | (in_valid & step_apply);

    cre_clock_gate u_gain_gate (
        .clk         (clk),
        .enable      (gain_load),
        .test_enable (test_enable),
        .gated_clk   (gain_clk)
    );

    always_ff @(posedge gain_clk or negedge rst_n) begin
        if (!rst_n) begin
            gain <= GAIN_RESET;
        end else if (gain_write) begin
            gain <= gain_write_data;
        end else begin
            gain <= gain_stepped;
        end
    end

endmodule

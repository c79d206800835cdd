// The beamformer multiplies each of the four direct elements by its 10-bit complex weight, sums
// the products and rounds the sum to 8 bits (stages B1 to B3). Samples arrive at most every
// second cycle, so one set of eight multipliers forms the I part in the cycle a sample arrives
// and the Q part in the next, and each stage carries I and Q in consecutive cycles. The input
// data must hold for the cycle after in_valid, which the input port guarantees.

module cre_beamformer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        in_valid,
    input  logic [47:0] in_data,
    input  logic [39:0] weight_i,
    input  logic [39:0] weight_q,
    output logic        out_valid,
    output logic [7:0]  out_i,
    output logic [7:0]  out_q
);

    logic               second_part;
    logic               product_load;
    logic               product_valid;
    logic               product_part;
    logic signed [16:0] element_sum [4];
    logic signed [16:0] element_product [4];
    logic               sum_valid;
    logic               sum_part;
    logic signed [18:0] beam_total;
    logic signed [9:0]  beam_sum;
    logic signed [9:0]  beam_offset;
    logic signed [8:0]  beam_rounded;
    logic signed [7:0]  beam_saturated;
    logic               product_clk;
    logic               sum_clk;
    logic               out_i_clk;
    logic               out_q_clk;
    logic [39:0]        held_weight_i;
    logic [39:0]        held_weight_q;
    logic               weight_change;
    logic               weight_clk;

    // Beat control
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            second_part   <= 1'b0;
            product_valid <= 1'b0;
            product_part  <= 1'b0;
            sum_valid     <= 1'b0;
            sum_part      <= 1'b0;
            out_valid     <= 1'b0;
        end else begin
            second_part   <= in_valid;
            product_valid <= product_load;
            product_part  <= second_part;
            sum_valid     <= product_valid;
            sum_part      <= product_part;
            out_valid     <= sum_valid & sum_part;
        end
    end

    assign product_load = in_valid | second_part;

    // Weights of the second beat
    // A host write can land between the two beats of a sample. The first beat reads the weight
    // registers and the second a copy of them taken in the first beat, so that both parts of every
    // sample use one set of weights. The copy loads only when the registers differ from it.
    assign weight_change = (weight_i != held_weight_i) | (weight_q != held_weight_q);

    cre_clock_gate u_weight_gate (
        .clk         (clk),
        .enable      (in_valid & weight_change),
        .test_enable (test_enable),
        .gated_clk   (weight_clk)
    );

    always_ff @(posedge weight_clk or negedge rst_n) begin
        if (!rst_n) begin
            held_weight_i <= '0;
            held_weight_q <= '0;
        end else begin
            held_weight_i <= weight_i;
            held_weight_q <= weight_q;
        end
    end

    // B1 element products
    // The I part is x_i w_i - x_q w_q and the Q part x_q w_i + x_i w_q. Each multiplier keeps
    // its weight and the beats swap the element samples, because a static weight switches far
    // less than a weight swapped every cycle. The I beat subtracts by adding the inverted
    // product and a carry of one.
    for (genvar k = 0; k < 4; k++) begin : g_element
        logic signed [5:0]  element_i;
        logic signed [5:0]  element_q;
        logic signed [9:0]  element_weight_i;
        logic signed [9:0]  element_weight_q;
        logic signed [5:0]  sample_first;
        logic signed [5:0]  sample_second;
        logic signed [15:0] product_first;
        logic signed [15:0] product_second;
        logic signed [16:0] product_addend;

        assign element_i        = in_data[12*k +: 6];
        assign element_q        = in_data[12*k + 6 +: 6];
        assign element_weight_i = second_part ? held_weight_i[10*k +: 10] : weight_i[10*k +: 10];
        assign element_weight_q = second_part ? held_weight_q[10*k +: 10] : weight_q[10*k +: 10];
        assign sample_first     = second_part ? element_q : element_i;
        assign sample_second    = second_part ? element_i : element_q;
        assign product_first    = element_weight_i * sample_first;
        assign product_second   = element_weight_q * sample_second;
        assign product_addend   = second_part ? 17'(product_second) : ~17'(product_second);

        assign element_product[k] = 17'(product_first) + product_addend + 17'(!second_part);
    end

    cre_clock_gate u_product_gate (
        .clk         (clk),
        .enable      (product_load),
        .test_enable (test_enable),
        .gated_clk   (product_clk)
    );

    always_ff @(posedge product_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < 4; k++) begin
                element_sum[k] <= '0;
            end
        end else begin
            for (int k = 0; k < 4; k++) begin
                element_sum[k] <= element_product[k];
            end
        end
    end

    // B2 sum over elements
    // The rounding offset of 512 leaves bits 8 to 0 of the sum without effect on the beam, so
    // the register keeps bits 18 to 9 only.
    assign beam_total = 19'(element_sum[0]) + 19'(element_sum[1])
                      + 19'(element_sum[2]) + 19'(element_sum[3]);

    cre_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (product_valid),
        .test_enable (test_enable),
        .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk or negedge rst_n) begin
        if (!rst_n) begin
            beam_sum <= '0;
        end else begin
            beam_sum <= beam_total[18:9];
        end
    end

    // B3 round half up and saturate
    // The sum of four products of 6-bit elements and 10-bit weights lies between -130,944 and
    // 131,072, so the rounded beam can reach 128 but never falls below -128. Only the upper
    // limit is checked.
    assign beam_offset  = beam_sum + 10'sd1;
    assign beam_rounded = beam_offset[9:1];

    always_comb begin
        if (beam_rounded > 9'sd127) begin
            beam_saturated = 8'sd127;
        end else begin
            beam_saturated = 8'(beam_rounded);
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
            out_i <= beam_saturated;
        end
    end

    always_ff @(posedge out_q_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_q <= '0;
        end else begin
            out_q <= beam_saturated;
        end
    end

endmodule

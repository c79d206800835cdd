// The input port registers the sample stream at the west edge (stage R1) and enforces the rate
// of one sample every two cycles. A sample offered in the cycle right after an accepted one is
// dropped and flagged. The data register loads only samples that will be accepted, so an
// accepted sample stays in it for at least two cycles, which the time-shared replica front end
// relies on.

module cre_input (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        smp_valid,
    input  logic [71:0] smp_data,
    output logic        accept,
    output logic [71:0] sample_data,
    output logic        rate_error
);

    logic [2:0] startup;
    logic       valid_q;
    logic       accepted_last;
    logic       data_load;
    logic       data_clk;

    // Valid and rate check
    // The port takes no sample in the first three cycles after reset. The delay line delivers its
    // first replica sample one cycle after reset, and it must reach the correlator ahead of the
    // first reflected sample.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            startup       <= '0;
            valid_q       <= 1'b0;
            accepted_last <= 1'b0;
        end else begin
            startup       <= {startup[1:0], 1'b1};
            valid_q       <= smp_valid & startup[2];
            accepted_last <= accept;
        end
    end

    assign accept     = valid_q & ~accepted_last;
    assign rate_error = valid_q & accepted_last;

    // Sample data
    assign data_load = smp_valid & ~accept;

    cre_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (data_load),
        .test_enable (test_enable),
        .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_data <= '0;
        end else begin
            sample_data <= smp_data;
        end
    end

endmodule

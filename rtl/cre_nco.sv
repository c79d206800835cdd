// The NCO rotates each delivered replica sample by the differential-Doppler phase and requantizes
// it to 4-bit I/Q (stages P1 and P2). The top five bits of the 32-bit phase select a cosine and
// sine from a 32-entry table of 127 cos(2 pi p / 32). The phase advances by the Doppler word
// after each sample on which the replica path is on and holds otherwise.

module cre_nco (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        in_valid,
    input  logic [3:0]  in_i,
    input  logic [3:0]  in_q,
    input  logic        advance,
    input  logic [31:0] doppler,
    output logic        out_valid,
    output logic [3:0]  out_i,
    output logic [3:0]  out_q
);

    logic [31:0]        phase;
    logic [4:0]         phase_index;
    logic signed [7:0]  cosine;
    logic signed [7:0]  sine;
    logic signed [3:0]  sample_i;
    logic signed [3:0]  sample_q;
    logic signed [11:0] rotated_i_next;
    logic signed [11:0] rotated_q_next;
    logic signed [11:0] rotated_i;
    logic signed [11:0] rotated_q;
    logic               rotated_valid;
    logic signed [12:0] offset_i;
    logic signed [12:0] offset_q;
    logic signed [5:0]  rounded_i;
    logic signed [5:0]  rounded_q;
    logic signed [3:0]  saturated_i;
    logic signed [3:0]  saturated_q;
    logic               phase_clk;
    logic               rotated_clk;
    logic               out_clk;

    function automatic logic signed [7:0] cosine_table(input logic [4:0] index);
        case (index)
            5'd0:    cosine_table = 8'sd127;
            5'd1:    cosine_table = 8'sd125;
            5'd2:    cosine_table = 8'sd117;
            5'd3:    cosine_table = 8'sd106;
            5'd4:    cosine_table = 8'sd90;
            5'd5:    cosine_table = 8'sd71;
            5'd6:    cosine_table = 8'sd49;
            5'd7:    cosine_table = 8'sd25;
            5'd8:    cosine_table = 8'sd0;
            5'd9:    cosine_table = -8'sd25;
            5'd10:   cosine_table = -8'sd49;
            5'd11:   cosine_table = -8'sd71;
            5'd12:   cosine_table = -8'sd90;
            5'd13:   cosine_table = -8'sd106;
            5'd14:   cosine_table = -8'sd117;
            5'd15:   cosine_table = -8'sd125;
            5'd16:   cosine_table = -8'sd127;
            5'd17:   cosine_table = -8'sd125;
            5'd18:   cosine_table = -8'sd117;
            5'd19:   cosine_table = -8'sd106;
            5'd20:   cosine_table = -8'sd90;
            5'd21:   cosine_table = -8'sd71;
            5'd22:   cosine_table = -8'sd49;
            5'd23:   cosine_table = -8'sd25;
            5'd24:   cosine_table = 8'sd0;
            5'd25:   cosine_table = 8'sd25;
            5'd26:   cosine_table = 8'sd49;
            5'd27:   cosine_table = 8'sd71;
            5'd28:   cosine_table = 8'sd90;
            5'd29:   cosine_table = 8'sd106;
            5'd30:   cosine_table = 8'sd117;
            default: cosine_table = 8'sd125;
        endcase
    endfunction

    // Phase accumulator
    cre_clock_gate u_phase_gate (
        .clk         (clk),
        .enable      (in_valid & advance),
        .test_enable (test_enable),
        .gated_clk   (phase_clk)
    );

    always_ff @(posedge phase_clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= '0;
        end else begin
            phase <= phase + doppler;
        end
    end

    // P1 rotation
    // The sine of p is the cosine of p - 8, eight steps being a quarter turn.
    assign phase_index    = phase[31:27];
    assign cosine         = cosine_table(phase_index);
    assign sine           = cosine_table(phase_index - 5'd8);
    assign sample_i       = in_i;
    assign sample_q       = in_q;
    assign rotated_i_next = cosine * sample_i - sine * sample_q;
    assign rotated_q_next = sine * sample_i + cosine * sample_q;

    cre_clock_gate u_rotated_gate (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (test_enable),
        .gated_clk   (rotated_clk)
    );

    always_ff @(posedge rotated_clk or negedge rst_n) begin
        if (!rst_n) begin
            rotated_i <= '0;
            rotated_q <= '0;
        end else begin
            rotated_i <= rotated_i_next;
            rotated_q <= rotated_q_next;
        end
    end

    // P2 round half up and saturate
    assign offset_i  = rotated_i + 13'sd64;
    assign offset_q  = rotated_q + 13'sd64;
    assign rounded_i = offset_i[12:7];
    assign rounded_q = offset_q[12:7];

    always_comb begin
        if (rounded_i > 6'sd7) begin
            saturated_i = 4'sd7;
        end else if (rounded_i < -6'sd8) begin
            saturated_i = -4'sd8;
        end else begin
            saturated_i = rounded_i[3:0];
        end

        if (rounded_q > 6'sd7) begin
            saturated_q = 4'sd7;
        end else if (rounded_q < -6'sd8) begin
            saturated_q = -4'sd8;
        end else begin
            saturated_q = rounded_q[3:0];
        end
    end

    cre_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (rotated_valid),
        .test_enable (test_enable),
        .gated_clk   (out_clk)
    );

    always_ff @(posedge out_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_i <= '0;
            out_q <= '0;
        end else begin
            out_i <= saturated_i;
            out_q <= saturated_q;
        end
    end

    // Valid
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rotated_valid <= 1'b0;
            out_valid     <= 1'b0;
        end else begin
            rotated_valid <= in_valid;
            out_valid     <= rotated_valid;
        end
    end

endmodule

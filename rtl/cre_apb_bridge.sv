// APB slave on pclk that passes each transfer to the core with a four-phase request and
// acknowledge. The address, direction and write data are held on the pclk side and the read
// data and error on the clk side, in registers without reset, and the handshake through two-flop
// synchronizers qualifies them. While the core is in reset every transfer ends with pslverr.

module cre_apb_bridge (
    input  logic        pclk,
    input  logic        apb_rst_n,
    input  logic        clk,
    input  logic        core_rst_n,
    input  logic        test_enable,

    // APB
    input  logic [11:2] paddr,
    input  logic        psel,
    input  logic        penable,
    input  logic        pwrite,
    input  logic [31:0] pwdata,
    output logic [31:0] prdata,
    output logic        pready,
    output logic        pslverr,
    output logic        irq,

    // Core side
    output logic        host_request,
    output logic        host_write,
    output logic [11:2] host_address,
    output logic [31:0] host_wdata,
    input  logic        host_done,
    input  logic [31:0] host_rdata,
    input  logic        host_error,
    input  logic        host_owns
);

    typedef enum logic [1:0] {
        STATE_IDLE,
        STATE_REQUEST,
        STATE_FAIL,
        STATE_RESPOND
    } state_t;

    state_t      state;
    logic        request;
    logic        request_synced;
    logic        acknowledge;
    logic        acknowledge_synced;
    logic        core_in_reset;
    logic        core_busy;
    logic        core_start;
    logic        capture;
    logic        complete;
    logic        prdata_load;
    logic        hold_clk;
    logic        response_clk;
    logic        prdata_clk;
    logic [31:0] response_rdata;
    logic        response_error;

    // Synchronizers
    // The acknowledge synchronizer resets to 1, so after its own reset the bridge waits until
    // the true acknowledge has come through and is low.
    cre_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b1)
    ) u_acknowledge_sync (
        .clk   (pclk),
        .rst_n (apb_rst_n),
        .d     (acknowledge),
        .q     (acknowledge_synced)
    );

    cre_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b1)
    ) u_core_reset_sync (
        .clk   (pclk),
        .rst_n (apb_rst_n),
        .d     (~core_rst_n),
        .q     (core_in_reset)
    );

    cre_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_irq_sync (
        .clk   (pclk),
        .rst_n (apb_rst_n),
        .d     (host_owns),
        .q     (irq)
    );

    cre_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_request_sync (
        .clk   (clk),
        .rst_n (core_rst_n),
        .d     (request),
        .q     (request_synced)
    );

    // Transfer control
    // A transfer is taken up in its setup or access phase and answered only in its access phase.
    assign capture = (state == STATE_IDLE) & psel & ~acknowledge_synced;
    assign complete = (state == STATE_REQUEST) & penable & acknowledge_synced;

    always_ff @(posedge pclk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            state <= STATE_IDLE;
            request <= 1'b0;
            pready <= 1'b0;
            pslverr <= 1'b0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (capture) begin
                        if (core_in_reset) begin
                            state <= STATE_FAIL;
                        end else begin
                            request <= 1'b1;
                            state <= STATE_REQUEST;
                        end
                    end
                end
                STATE_REQUEST: begin
                    if (complete) begin
                        request <= 1'b0;
                        pready <= 1'b1;
                        pslverr <= response_error;
                        state <= STATE_RESPOND;
                    end else if (penable & core_in_reset) begin
                        request <= 1'b0;
                        pready <= 1'b1;
                        pslverr <= 1'b1;
                        state <= STATE_RESPOND;
                    end
                end
                STATE_FAIL: begin
                    if (penable) begin
                        pready <= 1'b1;
                        pslverr <= 1'b1;
                        state <= STATE_RESPOND;
                    end
                end
                STATE_RESPOND: begin
                    pready <= 1'b0;
                    pslverr <= 1'b0;
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    // Read data output
    // It carries the core's read data in the pready cycle and is zero otherwise.
    assign prdata_load = complete | (state == STATE_RESPOND);

    cre_clock_gate u_prdata_gate (
        .clk         (pclk),
        .enable      (prdata_load),
        .test_enable (test_enable),
        .gated_clk   (prdata_clk)
    );

    always_ff @(posedge prdata_clk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            prdata <= '0;
        end else begin
            prdata <= complete ? response_rdata : 32'd0;
        end
    end

    // Request holding registers
    // No reset, so that a reset of the pclk side leaves the core a complete access.
    cre_clock_gate u_hold_gate (
        .clk         (pclk),
        .enable      (capture),
        .test_enable (test_enable),
        .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        host_address <= paddr;
        host_write <= pwrite;
        host_wdata <= pwdata;
    end

    // Core handshake
    assign core_start = request_synced & ~core_busy & ~acknowledge;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            host_request <= 1'b0;
            core_busy <= 1'b0;
            acknowledge <= 1'b0;
        end else begin
            host_request <= core_start;

            if (host_done) begin
                core_busy <= 1'b0;
            end else if (core_start) begin
                core_busy <= 1'b1;
            end

            if (host_done) begin
                acknowledge <= 1'b1;
            end else if (!request_synced) begin
                acknowledge <= 1'b0;
            end
        end
    end

    // Response holding registers
    // No reset, so that a core reset after the acknowledge leaves the bridge the read data.
    cre_clock_gate u_response_gate (
        .clk         (clk),
        .enable      (host_done),
        .test_enable (test_enable),
        .gated_clk   (response_clk)
    );

    always_ff @(posedge response_clk) begin
        response_rdata <= host_rdata;
        response_error <= host_error;
    end

endmodule

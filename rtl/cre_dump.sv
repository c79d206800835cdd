// Dump writer and the two ping-pong banks of the host port. At each capture of a dump in which a
// channel was on, the writer puts the header and both channels' lag words into its own bank, one
// word a cycle, draining each shadow chain that was on and writing zero for inactive lags. The
// other bank is handed to the host when a dump completes and the host has none, and a dump that
// finds the writer's bank full while the host still holds the other is dropped and counted.

module cre_dump #(
    parameter int LAGS = 32
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,

    // Capture from the correlator and the header from the register file
    input  logic        capture,
    input  logic [47:0] ended_header,
    input  logic [5:0]  ended_lhcp_lags,
    input  logic [5:0]  ended_rhcp_lags,
    input  logic [47:0] shadow_lhcp,
    input  logic [47:0] shadow_rhcp,
    output logic        drain_lhcp,
    output logic        drain_rhcp,

    // Host reads
    input  logic        dump_read_request,
    input  logic [7:0]  dump_read_word,
    input  logic        dump_read_half,
    output logic        dump_read_done,
    output logic [31:0] dump_read_data,

    // Bank ownership
    input  logic        bank_release,
    output logic        host_owns,
    output logic [3:0]  host_dumps,
    output logic [7:0]  handovers,
    output logic [15:0] drop_count,
    output logic        overflow
);

    localparam int DUMP_WORDS = 2 * LAGS + 1;
    localparam int BANK_DUMPS = 256 / DUMP_WORDS;
    localparam int INDEX_WIDTH = $clog2(DUMP_WORDS);

    localparam logic [INDEX_WIDTH-1:0] INDEX_LAST = INDEX_WIDTH'(DUMP_WORDS - 1);
    localparam logic [INDEX_WIDTH-1:0] INDEX_RHCP = INDEX_WIDTH'(LAGS + 1);

    logic                   dump_due;
    logic                   room;
    logic                   start;
    logic                   drop;
    logic                   writing;
    logic                   last_word;
    logic                   release_taken;
    logic                   swap;
    logic [INDEX_WIDTH-1:0] word_index;
    logic [5:0]             lag;
    logic                   header_word;
    logic                   lhcp_word;
    logic                   lhcp_lag_active;
    logic                   rhcp_lag_active;
    logic [47:0]            word_data;

    logic                   dump_lhcp_on;
    logic                   dump_rhcp_on;
    logic [5:0]             dump_lhcp_lags;
    logic [5:0]             dump_rhcp_lags;

    logic                   writer_bank;
    logic [3:0]             writer_dumps;
    logic [7:0]             fill_address;

    logic                   write_valid;
    logic                   write_bank;
    logic [7:0]             write_address;
    logic [47:0]            write_data;

    logic                   read_pending;
    logic                   read_bank;
    logic                   read_half;
    logic [95:0]            bank_word;
    logic [47:0]            read_word;

    logic                   settings_clk;
    logic                   index_clk;
    logic                   write_clk;

    // Dump start or drop
    // A release in the capture cycle hands the full bank over first, so the new dump finds room.
    assign release_taken = bank_release & host_owns;
    assign dump_due = capture & (ended_header[41] | ended_header[42]);
    assign room = (writer_dumps != 4'(BANK_DUMPS)) | (release_taken & ~writing);
    assign start = dump_due & room;
    assign drop = dump_due & ~room;

    cre_clock_gate u_settings_gate (
        .clk         (clk),
        .enable      (start),
        .test_enable (test_enable),
        .gated_clk   (settings_clk)
    );

    always_ff @(posedge settings_clk or negedge rst_n) begin
        if (!rst_n) begin
            dump_lhcp_on <= 1'b0;
            dump_rhcp_on <= 1'b0;
            dump_lhcp_lags <= '0;
            dump_rhcp_lags <= '0;
        end else begin
            dump_lhcp_on <= ended_header[41];
            dump_rhcp_on <= ended_header[42];
            dump_lhcp_lags <= ended_lhcp_lags;
            dump_rhcp_lags <= ended_rhcp_lags;
        end
    end

    // Word sequence
    // Word 0 is the header, words 1 to LAGS the LHCP lags and the rest the RHCP lags. The
    // header is read in the cycle after the capture, long before the next dump's header loads.
    assign last_word = writing & (word_index == INDEX_LAST);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            writing <= 1'b0;
        end else begin
            if (start) begin
                writing <= 1'b1;
            end else if (last_word) begin
                writing <= 1'b0;
            end
        end
    end

    cre_clock_gate u_index_gate (
        .clk         (clk),
        .enable      (start | writing),
        .test_enable (test_enable),
        .gated_clk   (index_clk)
    );

    always_ff @(posedge index_clk or negedge rst_n) begin
        if (!rst_n) begin
            word_index <= '0;
        end else begin
            word_index <= writing ? word_index + 1'b1 : '0;
        end
    end

    assign header_word = (word_index == '0);
    assign lhcp_word = ~header_word & (word_index < INDEX_RHCP);
    assign lag = lhcp_word ? 6'(word_index - 1'b1) : 6'(word_index - INDEX_RHCP);
    assign lhcp_lag_active = dump_lhcp_on & (lag < dump_lhcp_lags);
    assign rhcp_lag_active = dump_rhcp_on & (lag < dump_rhcp_lags);

    always_comb begin
        if (header_word) begin
            word_data = ended_header;
        end else if (lhcp_word) begin
            word_data = lhcp_lag_active ? shadow_lhcp : 48'd0;
        end else begin
            word_data = rhcp_lag_active ? shadow_rhcp : 48'd0;
        end
    end

    // Only a channel that was on captured its sums, so only that chain drains.
    assign drain_lhcp = writing & lhcp_word & dump_lhcp_on;
    assign drain_rhcp = writing & ~header_word & ~lhcp_word & dump_rhcp_on;

    // Write register ahead of the banks
    cre_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (writing),
        .test_enable (test_enable),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_bank <= 1'b0;
            write_address <= '0;
            write_data <= '0;
        end else begin
            write_bank <= writer_bank;
            write_address <= fill_address;
            write_data <= word_data;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= writing;
        end
    end

    // Bank ownership
    // A completed dump swaps in at once when the host has no bank, or is releasing it in the
    // same cycle. A release while no dump is being written swaps in the dumps already waiting.
    assign swap = (last_word & (~host_owns | release_taken))
                | (release_taken & ~writing & (writer_dumps != 4'd0));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            writer_bank <= 1'b0;
            writer_dumps <= '0;
            fill_address <= '0;
            host_owns <= 1'b0;
            host_dumps <= '0;
            handovers <= '0;
        end else begin
            if (swap) begin
                writer_bank <= ~writer_bank;
                writer_dumps <= '0;
                fill_address <= '0;
                host_owns <= 1'b1;
                host_dumps <= last_word ? writer_dumps + 4'd1 : writer_dumps;
                handovers <= handovers + 8'd1;
            end else begin
                if (last_word) begin
                    writer_dumps <= writer_dumps + 4'd1;
                end

                if (writing) begin
                    fill_address <= fill_address + 8'd1;
                end

                if (release_taken) begin
                    host_owns <= 1'b0;
                    host_dumps <= '0;
                end
            end
        end
    end

    // Drops
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_count <= '0;
            overflow <= 1'b0;
        end else begin
            overflow <= drop;

            if (drop & (drop_count != 16'hFFFF)) begin
                drop_count <= drop_count + 16'd1;
            end
        end
    end

    // Host reads
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            read_bank <= 1'b0;
            read_half <= 1'b0;
            dump_read_done <= 1'b0;
        end else begin
            read_pending <= dump_read_request;
            dump_read_done <= read_pending;

            if (dump_read_request) begin
                read_bank <= ~writer_bank;
                read_half <= dump_read_half;
            end
        end
    end

    // Banks
    // Each bank's read port loads its own register, with no logic between the macro and the flop.
    for (genvar bank = 0; bank < 2; bank++) begin : u_sram
        logic        bank_write;
        logic        bank_read;
        logic [7:0]  bank_address;
        logic [47:0] bank_read_data;
        logic        read_clk;

        assign bank_write = write_valid & (write_bank == 1'(bank));
        assign bank_read = dump_read_request & (writer_bank != 1'(bank));
        assign bank_address = bank_write ? write_address : dump_read_word;

        cre_sram_dump u_bank (
            .clk        (clk),
            .enable     (bank_write | bank_read),
            .write      (bank_write),
            .address    (bank_address),
            .write_data (write_data),
            .read_data  (bank_read_data)
        );

        cre_clock_gate u_read_gate (
            .clk         (clk),
            .enable      (read_pending & (read_bank == 1'(bank))),
            .test_enable (test_enable),
            .gated_clk   (read_clk)
        );

        always_ff @(posedge read_clk or negedge rst_n) begin
            if (!rst_n) begin
                bank_word[48*bank +: 48] <= '0;
            end else begin
                bank_word[48*bank +: 48] <= bank_read_data;
            end
        end
    end

    // Host word halves
    assign read_word = read_bank ? bank_word[95:48] : bank_word[47:0];
    assign dump_read_data = read_half ? {16'd0, read_word[47:32]} : read_word[31:0];

endmodule

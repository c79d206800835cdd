// The delay line keeps the replica samples of the last 8,192 indices in four 512 x 32 SRAMs,
// four samples to a word. Its fetch side delivers one sample for every reflected sample index,
// up to eight indices ahead of the input port, and follows the dump boundaries on its own,
// taking a scheduled commit at each. It delivers r[n - D], or zero where the zero rule applies.
// A write has priority on its bank, and a read that meets it waits a cycle.

module cre_delay_line (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        replica_valid,
    input  logic [3:0]  replica_i,
    input  logic [3:0]  replica_q,
    input  logic        accept,
    input  logic        sample_first,
    input  logic        sample_replica_on,
    input  logic        scheduled,
    input  logic [12:0] committed_delay,
    input  logic [31:0] committed_doppler,
    input  logic        committed_lhcp_on,
    input  logic        committed_rhcp_on,
    input  logic [16:0] committed_length,
    output logic        fetch_valid,
    output logic [3:0]  fetch_i,
    output logic [3:0]  fetch_q,
    output logic        fetch_advance,
    output logic [31:0] fetch_doppler
);

    localparam int READ_AHEAD = 8;

    // Write side
    logic [12:0]       input_index;
    logic              previous_replica_on;
    logic              run_start;
    logic [12:0]       write_index;
    logic [7:0]        pack [4];
    logic              write_pending;
    logic [10:0]       write_word;
    logic              input_clk;
    logic              write_index_clk;
    logic [3:0]        pack_clk;

    // Fetch side
    logic [12:0]       fetch_index;
    logic [16:0]       fetch_position;
    logic [16:0]       position_next;
    logic              fetch_last;
    logic              fetch_first;
    logic [12:0]       read_index;
    logic [12:0]       run_count;
    logic [12:0]       active_delay;
    logic [31:0]       active_doppler;
    logic [16:0]       active_length;
    logic              active_lhcp_on;
    logic              active_rhcp_on;
    logic              active_replica_on;
    logic [12:0]       next_delay;
    logic              committed_on;
    logic              next_replica_on;
    logic signed [4:0] lead;
    logic              allowed;
    logic              zero;
    logic              hit;
    logic              conflict;
    logic              advance;
    logic              read_issue;
    logic [1:0]        read_bank;
    logic              buffer_valid;
    logic [10:0]       buffer_word;
    logic              in_flight;
    logic [3:0]        read_issued;
    logic [31:0]       read_data [4];
    logic [31:0]       bank_data [4];
    logic [31:0]       buffer_data;
    logic [7:0]        buffer_byte;
    logic              boundary_load;
    logic              fetch_clk;
    logic              settings_clk;
    logic              lead_clk;
    logic              buffer_clk;
    logic              doppler_clk;
    logic [3:0]        read_clk;

    // Accepted sample index and replica run start
    // The replica pipeline is empty when a run starts, because the path was off for at least the
    // whole previous dump, so the write index can be reset directly.
    assign run_start = accept & sample_first & sample_replica_on & ~previous_replica_on;

    cre_clock_gate u_input_gate (
        .clk         (clk),
        .enable      (accept),
        .test_enable (test_enable),
        .gated_clk   (input_clk)
    );

    always_ff @(posedge input_clk or negedge rst_n) begin
        if (!rst_n) begin
            input_index         <= '0;
            previous_replica_on <= 1'b0;
        end else begin
            input_index         <= input_index + 13'd1;
            previous_replica_on <= sample_replica_on;
        end
    end

    cre_clock_gate u_write_index_gate (
        .clk         (clk),
        .enable      (run_start | replica_valid),
        .test_enable (test_enable),
        .gated_clk   (write_index_clk)
    );

    always_ff @(posedge write_index_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_index <= '0;
        end else if (run_start) begin
            write_index <= input_index;
        end else begin
            write_index <= write_index + 13'd1;
        end
    end

    // Word packing
    // Byte 3 completes a word, which is written in the next cycle from the packing register.
    for (genvar b = 0; b < 4; b++) begin : g_pack
        logic [7:0] pack_byte;

        cre_clock_gate u_pack_gate (
            .clk         (clk),
            .enable      (replica_valid & (write_index[1:0] == 2'(b))),
            .test_enable (test_enable),
            .gated_clk   (pack_clk[b])
        );

        always_ff @(posedge pack_clk[b] or negedge rst_n) begin
            if (!rst_n) begin
                pack_byte <= '0;
            end else begin
                pack_byte <= {replica_q, replica_i};
            end
        end

        assign pack[b] = pack_byte;
    end

    // The word address loads with byte 3, so it shares that byte's gate.
    always_ff @(posedge pack_clk[3] or negedge rst_n) begin
        if (!rst_n) begin
            write_word <= '0;
        end else begin
            write_word <= write_index[12:2];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pending <= 1'b0;
        end else begin
            write_pending <= replica_valid & (write_index[1:0] == 2'd3);
        end
    end

    // Fetch control
    assign active_replica_on = active_lhcp_on | active_rhcp_on;
    assign allowed           = (lead < 5'(READ_AHEAD));
    assign zero              = ~active_replica_on | (run_count < active_delay);
    assign hit               = buffer_valid & ~in_flight & (buffer_word == read_index[12:2]);
    assign read_bank         = read_index[12:11];
    assign conflict          = write_pending & (write_word[10:9] == read_bank);
    assign advance           = allowed & (zero | hit);
    assign read_issue        = allowed & ~zero & ~hit & ~in_flight & ~conflict;

    // Delivered sample, dump position and settings of the next index
    assign buffer_data     = read_data[buffer_word[10:9]];
    assign buffer_byte     = buffer_data[8*read_index[1:0] +: 8];
    assign position_next   = fetch_position + 17'd1;
    assign fetch_last      = (position_next == active_length);
    assign fetch_first     = (fetch_position == 17'd0);
    assign boundary_load   = advance & fetch_last & scheduled;
    assign next_delay      = boundary_load ? committed_delay : active_delay;
    assign committed_on    = committed_lhcp_on | committed_rhcp_on;
    assign next_replica_on = boundary_load ? committed_on : active_replica_on;

    cre_clock_gate u_fetch_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (test_enable),
        .gated_clk   (fetch_clk)
    );

    always_ff @(posedge fetch_clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_index    <= '0;
            fetch_position <= '0;
            read_index     <= -13'd32;
            run_count      <= '0;
            fetch_i        <= '0;
            fetch_q        <= '0;
            fetch_advance  <= 1'b0;
        end else begin
            fetch_i       <= zero ? 4'd0 : buffer_byte[3:0];
            fetch_q       <= zero ? 4'd0 : buffer_byte[7:4];
            fetch_advance <= active_replica_on;
            fetch_index   <= fetch_index + 13'd1;
            if (fetch_last) begin
                fetch_position <= '0;
                read_index     <= fetch_index + 13'd1 - next_delay;
            end else begin
                fetch_position <= position_next;
                read_index     <= read_index + 13'd1;
            end
            if (next_replica_on & ~active_replica_on) begin
                run_count <= '0;
            end else if (active_replica_on & (run_count != '1)) begin
                run_count <= run_count + 13'd1;
            end
        end
    end

    cre_clock_gate u_settings_gate (
        .clk         (clk),
        .enable      (boundary_load),
        .test_enable (test_enable),
        .gated_clk   (settings_clk)
    );

    always_ff @(posedge settings_clk or negedge rst_n) begin
        if (!rst_n) begin
            active_delay   <= 13'd32;
            active_doppler <= '0;
            active_length  <= 17'd64;
            active_lhcp_on <= 1'b0;
            active_rhcp_on <= 1'b0;
        end else begin
            active_delay   <= committed_delay;
            active_doppler <= committed_doppler;
            active_length  <= committed_length;
            active_lhcp_on <= committed_lhcp_on;
            active_rhcp_on <= committed_rhcp_on;
        end
    end

    // Indices delivered ahead of the input port
    cre_clock_gate u_lead_gate (
        .clk         (clk),
        .enable      (advance ^ accept),
        .test_enable (test_enable),
        .gated_clk   (lead_clk)
    );

    always_ff @(posedge lead_clk or negedge rst_n) begin
        if (!rst_n) begin
            lead <= '0;
        end else if (advance) begin
            lead <= lead + 5'sd1;
        end else begin
            lead <= lead - 5'sd1;
        end
    end

    // Read buffer
    // The buffered word is dropped at every boundary, so a match within a dump always refers to
    // a word read for the current run and delay.
    cre_clock_gate u_buffer_gate (
        .clk         (clk),
        .enable      (read_issue | in_flight | (advance & fetch_last)),
        .test_enable (test_enable),
        .gated_clk   (buffer_clk)
    );

    always_ff @(posedge buffer_clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_valid <= 1'b0;
            buffer_word  <= '0;
            in_flight    <= 1'b0;
        end else if (read_issue) begin
            buffer_valid <= 1'b1;
            buffer_word  <= read_index[12:2];
            in_flight    <= 1'b1;
        end else if (in_flight) begin
            in_flight <= 1'b0;
        end else begin
            buffer_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_issued <= '0;
        end else begin
            for (int k = 0; k < 4; k++) begin
                read_issued[k] <= read_issue & (read_bank == 2'(k));
            end
        end
    end

    // Memories
    for (genvar k = 0; k < 4; k++) begin : g_bank
        logic        write_here;
        logic        read_here;
        logic [31:0] read_word;

        assign write_here = write_pending & (write_word[10:9] == 2'(k));
        assign read_here  = read_issue & (read_bank == 2'(k));

        cre_sram_delay u_sram (
            .clk        (clk),
            .enable     (write_here | read_here),
            .write      (write_here),
            .address    (write_here ? write_word[8:0] : read_index[10:2]),
            .write_data ({pack[3], pack[2], pack[1], pack[0]}),
            .read_data  (bank_data[k])
        );

        cre_clock_gate u_read_gate (
            .clk         (clk),
            .enable      (read_issued[k]),
            .test_enable (test_enable),
            .gated_clk   (read_clk[k])
        );

        always_ff @(posedge read_clk[k] or negedge rst_n) begin
            if (!rst_n) begin
                read_word <= '0;
            end else begin
                read_word <= bank_data[k];
            end
        end

        assign read_data[k] = read_word;
    end

    // Doppler word of the delivered dump
    cre_clock_gate u_doppler_gate (
        .clk         (clk),
        .enable      (advance & fetch_first),
        .test_enable (test_enable),
        .gated_clk   (doppler_clk)
    );

    always_ff @(posedge doppler_clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_doppler <= '0;
        end else begin
            fetch_doppler <= active_doppler;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_valid <= 1'b0;
        end else begin
            fetch_valid <= advance;
        end
    end

endmodule

// Shot control

module shot_ctrl (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         trig,
    input  wire         sample_valid,
    input  wire         sample_late,
    input  wire [15:0]  sample_count,

    input  wire         cfg_enable,
    input  wire [4:0]   cfg_law_first,
    input  wire [4:0]   cfg_law_last,
    input  wire [7:0]   cfg_zone_len,
    input  wire [7:0]   cfg_ratio,
    input  wire [7:0]   cfg_half_adc,

    output wire         law_rd_req,
    output wire [8:0]   law_rd_addr,
    input  wire         law_rd_wait,
    input  wire [63:0]  law_rd_data,
    output reg          zone_rd_req,
    output reg  [9:0]   zone_rd_addr,
    input  wire         zone_rd_wait,
    input  wire         law_written,
    input  wire [8:0]   law_written_addr,

    output reg          fire_start,
    output wire [255:0] tx_setting,
    input  wire         fire_busy,

    output reg          tag_valid,
    output reg  [15:0]  tag_data,
    input  wire         tag_ready,

    output reg  [7:0]   stat_shots,
    output reg  [7:0]   stat_refused,
    output wire         stat_ready,
    output wire         stat_busy,

    output wire         law_word_valid,
    output wire [3:0]   law_word,
    output wire [127:0] weight,
    output wire [255:0] gain,

    output reg          track_start,
    output reg  [19:0]  origin,
    output reg          zone_load,
    output reg          zone_preload,
    output reg  [7:0]   zone_len,
    output wire         sched_start,
    input  wire         row_next,
    input  wire         record_done
);

    localparam INIT   = 3'd0;
    localparam LOAD   = 3'd1;
    localparam READY  = 3'd2;
    localparam START  = 3'd3;
    localparam RUN    = 3'd4;
    localparam FINISH = 3'd5;

    reg  [2:0]  state;
    reg  [2:0]  start_step;
    reg  [4:0]  law;
    reg  [9:0]  sequence_seen;
    reg         restart_pending;

    reg         trig_last;
    reg  [4:0]  since_sample;
    reg  [15:0] origin_sample;
    reg  [4:0]  origin_cycles;
    reg         origin_late;
    reg  [7:0]  phase;

    reg  [4:0]  load_count;
    reg  [1:0]  law_pipe_valid;
    reg  [3:0]  law_pipe_word0;
    reg  [3:0]  law_pipe_word1;

    reg  [5:0]  row_count;
    reg         zone_pipe_valid;
    reg         zone_pipe_first;

    reg         pending_end;
    reg         pending_shot;
    reg         pending_sample;
    reg         pending_refused;

    wire        trig_sync;
    wire        trig_rise    = trig_sync && !trig_last;
    wire        idle         = state == INIT || state == LOAD || state == READY;
    wire        law_hit      = law_written && law_written_addr[8:4] == law && idle;
    wire        sequence_moved   = {cfg_law_first, cfg_law_last} != sequence_seen;
    wire        sequence_changed = restart_pending || sequence_moved;
    wire        restart_taken    = state == INIT || ((state == LOAD || state == READY) && sequence_changed);
    wire        accept       = trig_rise && cfg_enable && state == READY && !law_hit && !sequence_changed;
    wire        refuse       = trig_rise && cfg_enable && !accept;
    wire        load_done    = law_pipe_valid[1] && law_pipe_word1 == 4'd15 && load_count[4];
    wire        tags_clear   = !pending_shot && !pending_sample && (!tag_valid || tag_ready);
    wire        row_request  = (state == START && start_step < 3'd2) || (row_next && !row_count[5]);
    wire        tag_free     = !tag_valid || tag_ready;
    wire [13:0] phase_sum    = origin_cycles * cfg_ratio + {6'd0, origin_late ? cfg_half_adc : 8'd0} + 14'd32;
    wire [6:0]  record_count = zone_len[6:0] + 7'd1;

    // Synchronize the trigger and find its rising edge
    sync_2ff #(
        .RESET_VALUE (1'b1)
    ) u_trig_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (trig),
        .q     (trig_sync)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trig_last  <= 1'b1;
            fire_start <= 1'b0;
        end else begin
            trig_last  <= trig_sync;
            fire_start <= accept;
        end
    end

    // Count cycles since the last sample, up to 31
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            since_sample <= 5'd31;
        end else if (sample_valid) begin
            since_sample <= 5'd1;
        end else if (since_sample != 5'd31) begin
            since_sample <= since_sample + 5'd1;
        end
    end

    // Take the time origin and the settings of the shot
    always @(posedge clk) begin
        if (accept) begin
            origin_sample  <= sample_count;
            origin_cycles  <= sample_valid ? 5'd0 : since_sample;
            origin_late    <= sample_late;
            zone_len       <= (cfg_zone_len < 8'd3) ? 8'd3 : cfg_zone_len;
        end
    end

    // Start the trackers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            track_start <= 1'b0;
        end else begin
            track_start <= state == START && start_step == 3'd2;
        end
    end

    // Compute the trigger phase
    always @(posedge clk) begin
        if (state == START && start_step == 3'd0) begin
            phase <= phase_sum[13:6];
        end
    end

    // Give the trackers the time origin less one sample step, in the start cycle alone
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            origin <= 20'd0;
        end else if (state == START && start_step == 3'd2) begin
            origin <= {origin_sample - 16'd1, 4'd0} + {12'd0, phase};
        end else begin
            origin <= 20'd0;
        end
    end

    // Sequence the shot
    // A new LAW_SEQ restarts the sequence at its first law once no shot is
    // running, so that the next trigger plays the law the host just chose.
    // The state, law and load count drive the law memory's enable and address,
    // so the reset clears them synchronously and never between clock edges.
    always @(posedge clk) begin
        if (!rst_n) begin
            state      <= INIT;
            start_step <= 3'd0;
            law        <= 5'd0;
            load_count <= 5'd0;
        end else begin
            case (state)
                INIT: begin
                    state <= LOAD;
                    law   <= cfg_law_first;
                end
                LOAD: begin
                    if (sequence_changed) begin
                        load_count <= 5'd0;
                        law        <= cfg_law_first;
                    end else if (law_hit) begin
                        load_count <= 5'd0;
                    end else begin
                        if (!load_count[4] && !law_rd_wait) begin
                            load_count <= load_count + 5'd1;
                        end
                        if (load_done) begin
                            state <= READY;
                        end
                    end
                end
                READY: begin
                    if (sequence_changed) begin
                        state      <= LOAD;
                        load_count <= 5'd0;
                        law        <= cfg_law_first;
                    end else if (law_hit) begin
                        state      <= LOAD;
                        load_count <= 5'd0;
                    end else if (accept) begin
                        state      <= START;
                        start_step <= 3'd0;
                    end
                end
                START: begin
                    if (start_step != 3'd4) begin
                        start_step <= start_step + 3'd1;
                    end else if (tags_clear) begin
                        state <= RUN;
                    end
                end
                RUN: begin
                    if (record_done) begin
                        state <= FINISH;
                    end
                end
                default: begin
                    if (!fire_busy) begin
                        state      <= LOAD;
                        load_count <= 5'd0;
                        law        <= (law == cfg_law_last) ? cfg_law_first : law + 5'd1;
                    end
                end
            endcase
        end
    end

    assign stat_ready  = state == READY;
    assign stat_busy   = !idle;
    assign sched_start = state == START && start_step == 3'd4 && tags_clear;

    // Remember every change of LAW_SEQ until the restart
    // A change that a later write undoes while a shot runs must still restart
    // the sequence, so each change is caught in the cycle it appears.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sequence_seen   <= 10'd0;
            restart_pending <= 1'b0;
        end else begin
            sequence_seen   <= {cfg_law_first, cfg_law_last};
            restart_pending <= (restart_pending || sequence_moved) && !restart_taken;
        end
    end

    // Read the 16 words of the law
    assign law_rd_req  = state == LOAD && !load_count[4];
    assign law_rd_addr = {law, load_count[3:0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            law_pipe_valid <= 2'b00;
        end else begin
            law_pipe_valid <= {law_pipe_valid[0], law_rd_req && !law_rd_wait};
        end
    end

    always @(posedge clk) begin
        law_pipe_word0 <= load_count[3:0];
        law_pipe_word1 <= law_pipe_word0;
    end

    assign law_word_valid = law_pipe_valid[1];
    assign law_word       = law_pipe_word1;

    // Keep the law in gated shadow registers
    genvar word;
    generate
        for (word = 0; word < 16; word = word + 1) begin : u_shadow
            wire word_clk;

            clock_gate u_gate (
                .clk     (clk),
                .enable  (law_word_valid && law_word == word),
                .scan_en (scan_en),
                .gclk    (word_clk)
            );

            if (word < 4) begin : g_tx
                reg [63:0] value;

                always @(posedge word_clk) begin
                    value <= law_rd_data;
                end

                assign tx_setting[64*word +: 64] = value;
            end else if (word < 12) begin : g_weight
                reg [15:0] value;

                always @(posedge word_clk) begin
                    value <= {law_rd_data[55:48], law_rd_data[23:16]};
                end

                assign weight[16*(word-4) +: 16] = value;
            end else begin : g_gain
                reg [63:0] value;

                always @(posedge word_clk) begin
                    value <= law_rd_data;
                end

                assign gain[64*(word-12) +: 64] = value;
            end
        end
    endgenerate

    // Read zone rows 0 and 1 at the start, then one row per zone crossing
    // A read that waits for the host is repeated in the next cycle. Only the
    // second of two back-to-back reads can wait, and no request follows it.
    // The reset clears the request synchronously, because it drives the zone
    // memories' enables.
    always @(posedge clk) begin
        if (!rst_n)
            zone_rd_req <= 1'b0;
        else
            zone_rd_req <= row_request || zone_rd_wait;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            zone_pipe_valid <= 1'b0;
            zone_load       <= 1'b0;
            zone_preload    <= 1'b0;
        end else begin
            zone_pipe_valid <= zone_rd_req && !zone_rd_wait;
            zone_load       <= zone_pipe_valid && zone_pipe_first;
            zone_preload    <= zone_pipe_valid && !zone_pipe_first;
        end
    end

    always @(posedge clk) begin
        if (accept) begin
            row_count <= 6'd0;
        end else if (row_request) begin
            row_count <= row_count + 6'd1;
        end
        if (!zone_rd_wait) begin
            zone_rd_addr <= {law, row_count[4:0]};
        end
        zone_pipe_first <= zone_rd_addr[4:0] == 5'd0;
    end

    // Queue the tagged words and send them in order
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_end     <= 1'b0;
            pending_shot    <= 1'b0;
            pending_sample  <= 1'b0;
            pending_refused <= 1'b0;
            tag_valid       <= 1'b0;
        end else begin
            if (tag_free) begin
                tag_valid <= pending_end || pending_shot || pending_sample || pending_refused;
            end
            if (tag_free && pending_end) begin
                pending_end <= 1'b0;
            end else if (state == RUN && record_done) begin
                pending_end <= 1'b1;
            end
            if (tag_free && !pending_end && pending_shot) begin
                pending_shot <= 1'b0;
            end else if (state == START && start_step == 3'd0) begin
                pending_shot <= 1'b1;
            end
            if (tag_free && !pending_end && !pending_shot && pending_sample) begin
                pending_sample <= 1'b0;
            end else if (state == START && start_step == 3'd0) begin
                pending_sample <= 1'b1;
            end
            if (refuse) begin
                pending_refused <= 1'b1;
            end else if (tag_free && !pending_end && !pending_shot && !pending_sample) begin
                pending_refused <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (tag_free) begin
            if (pending_end) begin
                tag_data <= {4'h2, record_count, 5'd0};
            end else if (pending_shot) begin
                tag_data <= {4'h1, law, phase[6:0]};
            end else if (pending_sample) begin
                tag_data <= {4'h6, origin_sample[11:0]};
            end else begin
                tag_data <= {4'h3, 4'h0, stat_refused};
            end
        end
    end

    // Count shots and refused triggers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stat_shots   <= 8'd0;
            stat_refused <= 8'd0;
        end else begin
            if (accept) begin
                stat_shots <= stat_shots + 8'd1;
            end
            if (refuse) begin
                stat_refused <= stat_refused + 8'd1;
            end
        end
    end

endmodule

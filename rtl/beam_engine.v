// Beamforming engine

module beam_engine #(
    parameter TAPS = 3
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         trig,

    input  wire         sample_valid,
    input  wire         sample_late,
    input  wire [15:0]  sample_count,
    input  wire [159:0] sample_code,

    input  wire         cfg_enable,
    input  wire [4:0]   cfg_law_first,
    input  wire [4:0]   cfg_law_last,
    input  wire [7:0]   cfg_zone_len,
    input  wire [7:0]   cfg_ratio,
    input  wire [7:0]   cfg_half_adc,
    input  wire [159:0] cfg_offset,

    output wire         law_rd_req,
    output wire [8:0]   law_rd_addr,
    input  wire         law_rd_wait,
    input  wire [63:0]  law_rd_data,
    output wire         zone_rd_req,
    output wire [9:0]   zone_rd_addr,
    input  wire         zone_rd_wait,
    input  wire [63:0]  zone_rd_data,
    input  wire         law_written,
    input  wire [8:0]   law_written_addr,

    output wire         fire_start,
    output wire [255:0] tx_setting,
    input  wire         fire_busy,

    output wire         samp_valid,
    output wire [15:0]  samp_data,

    output wire         tag_valid,
    output wire [15:0]  tag_data,
    input  wire         tag_ready,

    output wire [7:0]   stat_shots,
    output wire [7:0]   stat_refused,
    output wire         stat_ready,
    output wire         stat_busy,
    output wire         stat_stale,

    input  wire         bist_en,
    input  wire         bist_a_en,
    input  wire         bist_a_write,
    input  wire         bist_b_en,
    input  wire [8:0]   bist_addr,
    input  wire         bist_wdata,
    input  wire [7:0]   bist_expect,
    input  wire         bist_check_a,
    input  wire         bist_check_b,
    output wire [7:0]   bist_fail
);

    reg  [15:0]  arrival_count;
    reg  [15:0]  write_pointer;
    reg  [7:0]   delay_load;
    reg  [31:0]  delay_start;
    reg          stale_flag;
    integer      pair;

    wire [7:0]   write_busy;
    wire [239:0] near_words;
    wire [239:0] far_words;

    wire         law_word_valid;
    wire [3:0]   law_word;
    wire [127:0] weight;
    wire [255:0] gain;
    wire         track_start;
    wire [19:0]  origin;
    wire         zone_load;
    wire         zone_preload;
    wire [7:0]   zone_len;
    wire         sched_start;
    wire         row_next;
    wire         record_done;

    wire [15:0]  ready;
    wire [127:0] sample;
    wire [63:0]  phase;
    wire [15:0]  aperture;
    wire [15:0]  step;
    wire [15:0]  zone_advance;
    wire [15:0]  stale_read;

    wire [2:0]   slot_valid;
    wire [11:0]  slot_channel;
    wire [23:0]  slot_sample;
    wire [11:0]  slot_phase;
    wire [23:0]  slot_weight;
    wire [29:0]  slot_offset;
    wire [2:0]   slot_close;
    wire         slot_zone_end;
    wire         slot_shot_end;

    wire [2:0]   lane_valid;
    wire [2:0]   lane_close;
    wire         lane_zone_end;
    wire         lane_shot_end;
    wire [59:0]  lane_value;

    shot_ctrl u_shot (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .trig             (trig),
        .sample_valid     (sample_valid),
        .sample_late      (sample_late),
        .sample_count     (sample_count),
        .cfg_enable       (cfg_enable),
        .cfg_law_first    (cfg_law_first),
        .cfg_law_last     (cfg_law_last),
        .cfg_zone_len     (cfg_zone_len),
        .cfg_ratio        (cfg_ratio),
        .cfg_half_adc     (cfg_half_adc),
        .law_rd_req       (law_rd_req),
        .law_rd_addr      (law_rd_addr),
        .law_rd_wait      (law_rd_wait),
        .law_rd_data      (law_rd_data),
        .zone_rd_req      (zone_rd_req),
        .zone_rd_addr     (zone_rd_addr),
        .zone_rd_wait     (zone_rd_wait),
        .law_written      (law_written),
        .law_written_addr (law_written_addr),
        .fire_start       (fire_start),
        .tx_setting       (tx_setting),
        .fire_busy        (fire_busy),
        .tag_valid        (tag_valid),
        .tag_data         (tag_data),
        .tag_ready        (tag_ready),
        .stat_shots       (stat_shots),
        .stat_refused     (stat_refused),
        .stat_ready       (stat_ready),
        .stat_busy        (stat_busy),
        .law_word_valid   (law_word_valid),
        .law_word         (law_word),
        .weight           (weight),
        .gain             (gain),
        .track_start      (track_start),
        .origin           (origin),
        .zone_load        (zone_load),
        .zone_preload     (zone_preload),
        .zone_len         (zone_len),
        .sched_start      (sched_start),
        .row_next         (row_next),
        .record_done      (record_done)
    );

    // Advance the write pointer only in the cycle that writes the last of the 16
    // words of a sample. A lane that reads a word still held in the packing
    // registers would get the sample from 256 samples before.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arrival_count <= 16'hffff;
            write_pointer <= 16'hffff;
        end else begin
            if (sample_valid) begin
                arrival_count <= sample_count;
            end
            if (!(|write_busy)) begin
                write_pointer <= arrival_count;
            end
        end
    end

    // Hold a stale read until the next accepted trigger.
    // A read in the clear cycle still sets the flag.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stale_flag <= 1'b0;
        end else if (|stale_read) begin
            stale_flag <= 1'b1;
        end else if (fire_start) begin
            stale_flag <= 1'b0;
        end
    end

    assign stat_stale = stale_flag;

    // Load the receive delays a cycle after their law word.
    // Word 4 + k holds the delays of trackers 2k and 2k+1. Registering the
    // word decode keeps it off the position inputs of the 16 trackers.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delay_load <= 8'd0;
        end else begin
            for (pair = 0; pair < 8; pair = pair + 1) begin
                delay_load[pair] <= law_word_valid && law_word == pair[3:0] + 4'd4;
            end
        end
    end

    always @(posedge clk) begin
        delay_start <= {law_rd_data[47:32], law_rd_data[15:0]};
    end

    genvar index;
    generate
        for (index = 0; index < 8; index = index + 1) begin : u_delay
            reg        read_en;
            reg  [8:0] read_addr;
            reg  [8:0] far_addr;
            integer    lane;

            // Route the lane that reads this memory to its ports
            always @(*) begin
                read_en   = 1'b0;
                read_addr = 9'd0;
                far_addr  = 9'd0;
                for (lane = 0; lane < 3; lane = lane + 1) begin
                    if (slot_valid[lane] && slot_channel[4*lane +: 3] == index) begin
                        read_en   = 1'b1;
                        read_addr = {slot_channel[4*lane + 3], slot_sample[8*lane +: 8]};
                        far_addr  = {slot_channel[4*lane + 3], slot_sample[8*lane +: 8] - 8'd3};
                    end
                end
            end

            delay_line u_line (
                .clk          (clk),
                .rst_n        (rst_n),
                .sample_valid (sample_valid),
                .code_low     (sample_code[10*index +: 10]),
                .code_high    (sample_code[10*(index+8) +: 10]),
                .write_sample (arrival_count[7:0]),
                .write_busy   (write_busy[index]),
                .read_en      (read_en),
                .read_addr    (read_addr),
                .read_data    (near_words[30*index +: 30]),
                .far_en       (TAPS > 3 && read_en),
                .far_addr     (far_addr),
                .far_data     (far_words[30*index +: 30]),
                .bist_en      (bist_en),
                .bist_a_en    (bist_a_en),
                .bist_a_write (bist_a_write),
                .bist_b_en    (bist_b_en),
                .bist_addr    (bist_addr),
                .bist_wdata   (bist_wdata),
                .bist_expect  (bist_expect[index]),
                .bist_check_a (bist_check_a),
                .bist_check_b (bist_check_b),
                .bist_fail    (bist_fail[index])
            );
        end

        for (index = 0; index < 16; index = index + 1) begin : u_track
            delay_tracker #(
                .TAPS (TAPS)
            ) u_tracker (
                .clk           (clk),
                .rx_load       (delay_load[index/2]),
                .rx_start      (delay_start[16*(index%2) +: 16]),
                .start         (track_start),
                .origin        (origin),
                .step          (step[index]),
                .zone_advance  (zone_advance[index]),
                .zone_load     (zone_load),
                .zone_preload  (zone_preload),
                .zone_field    (zone_rd_data[4*index +: 4]),
                .write_pointer (write_pointer),
                .arrival       (arrival_count),
                .sample        (sample[8*index +: 8]),
                .phase         (phase[4*index +: 4]),
                .aperture      (aperture[index]),
                .ready         (ready[index]),
                .stale_read    (stale_read[index])
            );
        end
    endgenerate

    lane_sched u_sched (
        .clk           (clk),
        .rst_n         (rst_n),
        .start         (sched_start),
        .zone_len      (zone_len),
        .ready         (ready),
        .sample        (sample),
        .phase         (phase),
        .aperture      (aperture),
        .weight        (weight),
        .offset        (cfg_offset),
        .slot_valid    (slot_valid),
        .slot_channel  (slot_channel),
        .slot_sample   (slot_sample),
        .slot_phase    (slot_phase),
        .slot_weight   (slot_weight),
        .slot_offset   (slot_offset),
        .slot_close    (slot_close),
        .slot_zone_end (slot_zone_end),
        .slot_shot_end (slot_shot_end),
        .step          (step),
        .zone_advance  (zone_advance),
        .row_next      (row_next)
    );

    generate
        for (index = 0; index < 3; index = index + 1) begin : u_lane
            if (index == 0) begin : g_first
                interp_lane #(
                    .TAPS      (TAPS),
                    .FLAG_BITS (3)
                ) u_interp (
                    .clk        (clk),
                    .rst_n      (rst_n),
                    .in_valid   (slot_valid[0]),
                    .in_flags   ({slot_close[0], slot_zone_end, slot_shot_end}),
                    .in_memory  (slot_channel[2:0]),
                    .in_phase   (slot_phase[3:0]),
                    .in_offset  (slot_offset[9:0]),
                    .in_weight  (slot_weight[7:0]),
                    .near_words (near_words),
                    .far_words  (far_words),
                    .out_valid  (lane_valid[0]),
                    .out_flags  ({lane_close[0], lane_zone_end, lane_shot_end}),
                    .out_value  (lane_value[19:0])
                );
            end else begin : g_other
                interp_lane #(
                    .TAPS      (TAPS),
                    .FLAG_BITS (1)
                ) u_interp (
                    .clk        (clk),
                    .rst_n      (rst_n),
                    .in_valid   (slot_valid[index]),
                    .in_flags   (slot_close[index]),
                    .in_memory  (slot_channel[4*index +: 3]),
                    .in_phase   (slot_phase[4*index +: 4]),
                    .in_offset  (slot_offset[10*index +: 10]),
                    .in_weight  (slot_weight[8*index +: 8]),
                    .near_words (near_words),
                    .far_words  (far_words),
                    .out_valid  (lane_valid[index]),
                    .out_flags  (lane_close[index]),
                    .out_value  (lane_value[20*index +: 20])
                );
            end
        end
    endgenerate

    beam_sum u_sum (
        .clk           (clk),
        .rst_n         (rst_n),
        .start         (sched_start),
        .gain          (gain),
        .lane_valid    (lane_valid),
        .lane_close    (lane_close),
        .lane_zone_end (lane_zone_end),
        .lane_shot_end (lane_shot_end),
        .lane_value    (lane_value),
        .samp_valid    (samp_valid),
        .samp_data     (samp_data),
        .record_done   (record_done)
    );

endmodule

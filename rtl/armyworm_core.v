// Armyworm-BF core

module armyworm_core #(
    parameter TAPS = 3
) (
    input  wire        adc_clk,
    input  wire        adc_frame,
    input  wire [31:0] adc_d,
    input  wire        clk,
    input  wire        rst_n,
    input  wire        trig,
    input  wire        host_clk,
    input  wire        host_valid,
    input  wire [3:0]  host_d,
    output wire [15:0] fire,
    output wire        out_clk,
    output wire        out_valid,
    output wire [7:0]  out_d,

    input  wire        test_mode,
    input  wire        scan_en,
    input  wire        mbist_run,
    input  wire        mbist_inject,
    output wire [11:0] mbist_fail,
    output wire        mbist_done,
    output wire [15:0] mbist_cycles,
    output wire [15:0] scan_out
);

    wire         core_reset_sync;
    wire         adc_reset_sync;
    wire         host_reset_sync;
    wire         core_rst_n;
    wire         adc_rst_n;
    wire         host_rst_n;

    wire         adc_done;
    wire         adc_late;
    wire [159:0] adc_code;
    wire         sample_valid;
    wire         sample_late;
    wire [15:0]  sample_count;
    wire [159:0] sample_code;

    wire         entry_valid;
    wire         entry_end;
    wire         entry_good;
    wire [15:0]  entry_word;
    wire         entry_pop;

    wire         reg_write;
    wire [4:0]   reg_addr;
    wire [15:0]  reg_wdata;
    wire [26:0]  reg_rdata;
    wire         bad_packet;

    wire         cfg_enable;
    wire [4:0]   cfg_law_first;
    wire [4:0]   cfg_law_last;
    wire [7:0]   cfg_zone_len;
    wire [7:0]   cfg_ratio;
    wire [7:0]   cfg_half_adc;
    wire [159:0] cfg_offset;

    wire         law_en;
    wire         law_write;
    wire [8:0]   law_addr;
    wire [63:0]  law_wdata;
    wire [63:0]  law_rdata;
    wire [1:0]   zone_en;
    wire         zone_write;
    wire [8:0]   zone_addr;
    wire [63:0]  zone_wdata;
    wire [127:0] zone_rdata;

    wire         law_rd_req;
    wire [8:0]   law_rd_addr;
    wire         law_rd_wait;
    wire [63:0]  law_rd_data;
    wire         zone_rd_req;
    wire [9:0]   zone_rd_addr;
    wire         zone_rd_wait;
    wire [63:0]  zone_rd_data;
    wire         law_written;
    wire [8:0]   law_written_addr;

    wire         fire_start;
    wire [255:0] tx_setting;
    wire         fire_busy;

    wire         samp_valid;
    wire [15:0]  samp_data;
    wire         tag_valid;
    wire [15:0]  tag_data;
    wire         tag_ready;
    wire         rb_valid;
    wire [15:0]  rb_data;
    wire         rb_ready;

    wire [7:0]   stat_shots;
    wire [7:0]   stat_refused;
    wire         stat_ready;
    wire         stat_busy;
    wire         stat_stale;

    wire         head_valid;
    wire         head_tag;
    wire [15:0]  head_data;
    wire         head_pop;

    wire         bist_en;
    wire         bist_a_en;
    wire         bist_a_write;
    wire         bist_b_en;
    wire [8:0]   bist_addr;
    wire         bist_wdata;
    wire [11:0]  bist_expect;
    wire         bist_check_a;
    wire         bist_check_b;
    wire [11:0]  bist_fail;

    // Reset release, one synchronizer per domain
    // In test mode the synchronizers are bypassed so that the tester drives
    // the resets directly.
    sync_2ff u_core_reset_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (1'b1),
        .q     (core_reset_sync)
    );

    sync_2ff u_adc_reset_sync (
        .clk   (adc_clk),
        .rst_n (rst_n),
        .d     (1'b1),
        .q     (adc_reset_sync)
    );

    sync_2ff u_host_reset_sync (
        .clk   (host_clk),
        .rst_n (rst_n),
        .d     (1'b1),
        .q     (host_reset_sync)
    );

    assign core_rst_n = test_mode ? rst_n : core_reset_sync;
    assign adc_rst_n  = test_mode ? rst_n : adc_reset_sync;
    assign host_rst_n = test_mode ? rst_n : host_reset_sync;

    // ADC capture
    adc_frame u_adc_frame (
        .adc_clk (adc_clk),
        .rst_n   (adc_rst_n),
        .frame   (adc_frame),
        .done    (adc_done),
        .late    (adc_late)
    );

    genvar channel;
    generate
        for (channel = 0; channel < 16; channel = channel + 1) begin : u_adc
            adc_capture u_capture (
                .adc_clk (adc_clk),
                .rst_n   (adc_rst_n),
                .pins    (adc_d[2*channel +: 2]),
                .late    (adc_late),
                .code    (adc_code[10*channel +: 10])
            );
        end
    endgenerate

    adc_sync u_adc_sync (
        .adc_clk      (adc_clk),
        .adc_rst_n    (adc_rst_n),
        .done         (adc_done),
        .late         (adc_late),
        .code         (adc_code),
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .sample_valid (sample_valid),
        .sample_late  (sample_late),
        .sample_count (sample_count),
        .sample_code  (sample_code)
    );

    // Host link and configuration
    host_link u_host_link (
        .host_clk    (host_clk),
        .host_rst_n  (host_rst_n),
        .host_valid  (host_valid),
        .host_d      (host_d),
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .pop         (entry_pop),
        .entry_valid (entry_valid),
        .entry_end   (entry_end),
        .entry_good  (entry_good),
        .entry_word  (entry_word)
    );

    cfg_decode u_cfg_decode (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .entry_valid      (entry_valid),
        .entry_end        (entry_end),
        .entry_good       (entry_good),
        .entry_word       (entry_word),
        .entry_pop        (entry_pop),
        .reg_write        (reg_write),
        .reg_addr         (reg_addr),
        .reg_wdata        (reg_wdata),
        .reg_rdata        (reg_rdata),
        .bad_packet       (bad_packet),
        .law_en           (law_en),
        .law_write        (law_write),
        .law_addr         (law_addr),
        .law_wdata        (law_wdata),
        .law_rdata        (law_rdata),
        .zone_en          (zone_en),
        .zone_write       (zone_write),
        .zone_addr        (zone_addr),
        .zone_wdata       (zone_wdata),
        .zone0_rdata      (zone_rdata[63:0]),
        .zone1_rdata      (zone_rdata[127:64]),
        .law_rd_req       (law_rd_req),
        .law_rd_addr      (law_rd_addr),
        .law_rd_wait      (law_rd_wait),
        .law_rd_data      (law_rd_data),
        .zone_rd_req      (zone_rd_req),
        .zone_rd_addr     (zone_rd_addr),
        .zone_rd_wait     (zone_rd_wait),
        .zone_rd_data     (zone_rd_data),
        .law_written      (law_written),
        .law_written_addr (law_written_addr),
        .rb_valid         (rb_valid),
        .rb_data          (rb_data),
        .rb_ready         (rb_ready)
    );

    cfg_regs u_cfg_regs (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .reg_write     (reg_write),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_rdata     (reg_rdata),
        .bad_packet    (bad_packet),
        .stat_shots    (stat_shots),
        .stat_refused  (stat_refused),
        .stat_ready    (stat_ready),
        .stat_busy     (stat_busy),
        .stat_stale    (stat_stale),
        .cfg_enable    (cfg_enable),
        .cfg_law_first (cfg_law_first),
        .cfg_law_last  (cfg_law_last),
        .cfg_zone_len  (cfg_zone_len),
        .cfg_ratio     (cfg_ratio),
        .cfg_half_adc  (cfg_half_adc),
        .cfg_offset    (cfg_offset)
    );

    // Zone memories, laws 0 to 15 and 16 to 31
    genvar bank;
    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : u_zone
            sram_1p_512x64 u_sram (
                .clk          (clk),
                .en           (zone_en[bank]),
                .write        (zone_write),
                .addr         (zone_addr),
                .wdata        (zone_wdata),
                .rdata        (zone_rdata[64*bank +: 64]),
                .bist_en      (bist_en),
                .bist_a_en    (bist_a_en),
                .bist_a_write (bist_a_write),
                .bist_addr    (bist_addr),
                .bist_wdata   (bist_wdata),
                .bist_expect  (bist_expect[9+bank]),
                .bist_check_a (bist_check_a),
                .bist_fail    (bist_fail[9+bank])
            );
        end
    endgenerate

    // Law memory
    sram_1p_512x64 u_law (
        .clk          (clk),
        .en           (law_en),
        .write        (law_write),
        .addr         (law_addr),
        .wdata        (law_wdata),
        .rdata        (law_rdata),
        .bist_en      (bist_en),
        .bist_a_en    (bist_a_en),
        .bist_a_write (bist_a_write),
        .bist_addr    (bist_addr),
        .bist_wdata   (bist_wdata),
        .bist_expect  (bist_expect[11]),
        .bist_check_a (bist_check_a),
        .bist_fail    (bist_fail[11])
    );

    // Beamforming engine
    beam_engine #(
        .TAPS (TAPS)
    ) u_engine (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .trig             (trig),
        .sample_valid     (sample_valid),
        .sample_late      (sample_late),
        .sample_count     (sample_count),
        .sample_code      (sample_code),
        .cfg_enable       (cfg_enable),
        .cfg_law_first    (cfg_law_first),
        .cfg_law_last     (cfg_law_last),
        .cfg_zone_len     (cfg_zone_len),
        .cfg_ratio        (cfg_ratio),
        .cfg_half_adc     (cfg_half_adc),
        .cfg_offset       (cfg_offset),
        .law_rd_req       (law_rd_req),
        .law_rd_addr      (law_rd_addr),
        .law_rd_wait      (law_rd_wait),
        .law_rd_data      (law_rd_data),
        .zone_rd_req      (zone_rd_req),
        .zone_rd_addr     (zone_rd_addr),
        .zone_rd_wait     (zone_rd_wait),
        .zone_rd_data     (zone_rd_data),
        .law_written      (law_written),
        .law_written_addr (law_written_addr),
        .fire_start       (fire_start),
        .tx_setting       (tx_setting),
        .fire_busy        (fire_busy),
        .samp_valid       (samp_valid),
        .samp_data        (samp_data),
        .tag_valid        (tag_valid),
        .tag_data         (tag_data),
        .tag_ready        (tag_ready),
        .stat_shots       (stat_shots),
        .stat_refused     (stat_refused),
        .stat_ready       (stat_ready),
        .stat_busy        (stat_busy),
        .stat_stale       (stat_stale),
        .bist_en          (bist_en),
        .bist_a_en        (bist_a_en),
        .bist_a_write     (bist_a_write),
        .bist_b_en        (bist_b_en),
        .bist_addr        (bist_addr),
        .bist_wdata       (bist_wdata),
        .bist_expect      (bist_expect[7:0]),
        .bist_check_a     (bist_check_a),
        .bist_check_b     (bist_check_b),
        .bist_fail        (bist_fail[7:0])
    );

    // Firing
    fire_seq u_fire_seq (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .fire_start (fire_start),
        .tx_setting (tx_setting),
        .fire_busy  (fire_busy),
        .fire       (fire)
    );

    // Output FIFO and link
    out_fifo u_out_fifo (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .samp_valid   (samp_valid),
        .samp_data    (samp_data),
        .tag_valid    (tag_valid),
        .tag_data     (tag_data),
        .tag_ready    (tag_ready),
        .rb_valid     (rb_valid),
        .rb_data      (rb_data),
        .rb_ready     (rb_ready),
        .head_valid   (head_valid),
        .head_tag     (head_tag),
        .head_data    (head_data),
        .head_pop     (head_pop),
        .bist_en      (bist_en),
        .bist_a_en    (bist_a_en),
        .bist_a_write (bist_a_write),
        .bist_b_en    (bist_b_en),
        .bist_addr    (bist_addr),
        .bist_wdata   (bist_wdata),
        .bist_expect  (bist_expect[8]),
        .bist_check_a (bist_check_a),
        .bist_check_b (bist_check_b),
        .bist_fail    (bist_fail[8])
    );

    out_link u_out_link (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .head_valid (head_valid),
        .head_tag   (head_tag),
        .head_data  (head_data),
        .head_pop   (head_pop),
        .out_clk    (out_clk),
        .out_valid  (out_valid),
        .out_d      (out_d)
    );

    // Memory BIST
    mbist u_mbist (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .run          (mbist_run),
        .inject       (mbist_inject),
        .bist_en      (bist_en),
        .bist_a_en    (bist_a_en),
        .bist_a_write (bist_a_write),
        .bist_b_en    (bist_b_en),
        .bist_addr    (bist_addr),
        .bist_wdata   (bist_wdata),
        .bist_expect  (bist_expect),
        .bist_check_a (bist_check_a),
        .bist_check_b (bist_check_b),
        .bist_fail    (bist_fail),
        .fail         (mbist_fail),
        .done         (mbist_done),
        .cycles       (mbist_cycles)
    );

    // Chain ends, connected by scan stitching
    assign scan_out = 16'd0;

endmodule

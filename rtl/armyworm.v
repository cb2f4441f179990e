// Armyworm-BF chip top

module armyworm #(
    parameter TAPS = 3
) (
    input  wire        adc_clk,
    input  wire        adc_frame,
    input  wire [31:0] adc_d,
    input  wire        clk,
    input  wire        rst_n,
    input  wire        trig,
    input  wire        tck,
    input  wire        tms,
    input  wire        tdi,
    input  wire        trst_n,
    output wire        tdo,
    output wire [15:0] fire,
    input  wire        host_clk,
    input  wire        host_valid,
    input  wire [3:0]  host_d,
    output wire        out_clk,
    output wire        out_valid,
    output wire [7:0]  out_d
);

    wire        adc_clk_p2c;
    wire        adc_frame_p2c;
    wire [31:0] adc_d_p2c;
    wire        clk_p2c;
    wire        rst_n_p2c;
    wire        trig_p2c;
    wire        tck_p2c;
    wire        tms_p2c;
    wire        tdi_p2c;
    wire        trst_n_p2c;
    wire        host_clk_p2c;
    wire        host_valid_p2c;
    wire [3:0]  host_d_p2c;

    wire        tdo_c2p;
    wire        tdo_en;
    wire [15:0] fire_c2p;
    wire        out_clk_c2p;
    wire        out_valid_c2p;
    wire [7:0]  out_d_c2p;

    wire [15:0] core_fire;
    wire        core_out_clk;
    wire        core_out_valid;
    wire [7:0]  core_out_d;
    wire [15:0] core_scan_out;
    wire [15:0] fire_data;
    wire [15:0] scan_data;

    wire        test_mode;
    wire        scan_en;
    wire        mbist_run;
    wire        mbist_inject;
    wire [11:0] mbist_fail;
    wire        mbist_done;
    wire [15:0] mbist_cycles;

    wire        extest;
    wire        tap_reset;
    wire        bsr_capture;
    wire        bsr_shift;
    wire        bsr_update;
    wire [4:0]  bsr_ctrl;
    wire [69:0] bsr_chain;

    // West pads
    sg13g2_IOPadIn         u_pad_adc_d_0       (.pad(adc_d[0]), .p2c(adc_d_p2c[0]));
    sg13g2_IOPadIn         u_pad_adc_d_1       (.pad(adc_d[1]), .p2c(adc_d_p2c[1]));
    sg13g2_IOPadIn         u_pad_adc_d_2       (.pad(adc_d[2]), .p2c(adc_d_p2c[2]));
    sg13g2_IOPadIn         u_pad_adc_d_3       (.pad(adc_d[3]), .p2c(adc_d_p2c[3]));
    sg13g2_IOPadIn         u_pad_adc_d_4       (.pad(adc_d[4]), .p2c(adc_d_p2c[4]));
    sg13g2_IOPadIn         u_pad_adc_d_5       (.pad(adc_d[5]), .p2c(adc_d_p2c[5]));
    sg13g2_IOPadIn         u_pad_adc_d_6       (.pad(adc_d[6]), .p2c(adc_d_p2c[6]));
    sg13g2_IOPadIn         u_pad_adc_d_7       (.pad(adc_d[7]), .p2c(adc_d_p2c[7]));
    sg13g2_IOPadIn         u_pad_adc_d_8       (.pad(adc_d[8]), .p2c(adc_d_p2c[8]));
    sg13g2_IOPadIn         u_pad_adc_d_9       (.pad(adc_d[9]), .p2c(adc_d_p2c[9]));
    sg13g2_IOPadIn         u_pad_adc_d_10      (.pad(adc_d[10]), .p2c(adc_d_p2c[10]));
    sg13g2_IOPadIn         u_pad_adc_d_11      (.pad(adc_d[11]), .p2c(adc_d_p2c[11]));
    sg13g2_IOPadIn         u_pad_adc_d_12      (.pad(adc_d[12]), .p2c(adc_d_p2c[12]));
    sg13g2_IOPadIn         u_pad_adc_d_13      (.pad(adc_d[13]), .p2c(adc_d_p2c[13]));
    sg13g2_IOPadIn         u_pad_adc_d_14      (.pad(adc_d[14]), .p2c(adc_d_p2c[14]));
    sg13g2_IOPadIn         u_pad_adc_d_15      (.pad(adc_d[15]), .p2c(adc_d_p2c[15]));
    sg13g2_IOPadIn         u_pad_adc_d_16      (.pad(adc_d[16]), .p2c(adc_d_p2c[16]));
    sg13g2_IOPadIn         u_pad_adc_d_17      (.pad(adc_d[17]), .p2c(adc_d_p2c[17]));
    sg13g2_IOPadIn         u_pad_adc_d_18      (.pad(adc_d[18]), .p2c(adc_d_p2c[18]));
    sg13g2_IOPadIn         u_pad_adc_d_19      (.pad(adc_d[19]), .p2c(adc_d_p2c[19]));
    (* keep *) sg13g2_IOPadVdd     u_pad_vdd_west ();
    (* keep *) sg13g2_IOPadVss     u_pad_vss_west ();
    (* keep *) sg13g2_IOPadIOVdd   u_pad_iovdd_west ();
    (* keep *) sg13g2_IOPadIOVss   u_pad_iovss_west ();

    // North pads
    sg13g2_IOPadIn         u_pad_adc_clk       (.pad(adc_clk), .p2c(adc_clk_p2c));
    sg13g2_IOPadIn         u_pad_adc_frame     (.pad(adc_frame), .p2c(adc_frame_p2c));
    sg13g2_IOPadIn         u_pad_adc_d_20      (.pad(adc_d[20]), .p2c(adc_d_p2c[20]));
    sg13g2_IOPadIn         u_pad_adc_d_21      (.pad(adc_d[21]), .p2c(adc_d_p2c[21]));
    sg13g2_IOPadIn         u_pad_adc_d_22      (.pad(adc_d[22]), .p2c(adc_d_p2c[22]));
    sg13g2_IOPadIn         u_pad_adc_d_23      (.pad(adc_d[23]), .p2c(adc_d_p2c[23]));
    sg13g2_IOPadIn         u_pad_adc_d_24      (.pad(adc_d[24]), .p2c(adc_d_p2c[24]));
    sg13g2_IOPadIn         u_pad_adc_d_25      (.pad(adc_d[25]), .p2c(adc_d_p2c[25]));
    sg13g2_IOPadIn         u_pad_adc_d_26      (.pad(adc_d[26]), .p2c(adc_d_p2c[26]));
    sg13g2_IOPadIn         u_pad_adc_d_27      (.pad(adc_d[27]), .p2c(adc_d_p2c[27]));
    sg13g2_IOPadIn         u_pad_adc_d_28      (.pad(adc_d[28]), .p2c(adc_d_p2c[28]));
    sg13g2_IOPadIn         u_pad_adc_d_29      (.pad(adc_d[29]), .p2c(adc_d_p2c[29]));
    sg13g2_IOPadIn         u_pad_adc_d_30      (.pad(adc_d[30]), .p2c(adc_d_p2c[30]));
    sg13g2_IOPadIn         u_pad_adc_d_31      (.pad(adc_d[31]), .p2c(adc_d_p2c[31]));
    (* keep *) sg13g2_IOPadVdd     u_pad_vdd_north ();
    (* keep *) sg13g2_IOPadVss     u_pad_vss_north ();
    (* keep *) sg13g2_IOPadIOVdd   u_pad_iovdd_north ();
    (* keep *) sg13g2_IOPadIOVss   u_pad_iovss_north ();
    sg13g2_IOPadIn         u_pad_clk           (.pad(clk), .p2c(clk_p2c));
    sg13g2_IOPadIn         u_pad_rst_n         (.pad(rst_n), .p2c(rst_n_p2c));
    sg13g2_IOPadIn         u_pad_trig          (.pad(trig), .p2c(trig_p2c));
    sg13g2_IOPadIn         u_pad_tck           (.pad(tck), .p2c(tck_p2c));
    sg13g2_IOPadIn         u_pad_tms           (.pad(tms), .p2c(tms_p2c));
    sg13g2_IOPadIn         u_pad_tdi           (.pad(tdi), .p2c(tdi_p2c));
    sg13g2_IOPadTriOut16mA u_pad_tdo           (.pad(tdo), .c2p(tdo_c2p), .c2p_en(tdo_en));
    sg13g2_IOPadIn         u_pad_trst_n        (.pad(trst_n), .p2c(trst_n_p2c));

    // East pads
    (* keep *) sg13g2_IOPadVdd     u_pad_vdd_east ();
    (* keep *) sg13g2_IOPadVss     u_pad_vss_east ();
    (* keep *) sg13g2_IOPadIOVdd   u_pad_iovdd_east ();
    (* keep *) sg13g2_IOPadIOVss   u_pad_iovss_east ();
    sg13g2_IOPadOut16mA    u_pad_fire_0        (.pad(fire[0]), .c2p(fire_c2p[0]));
    sg13g2_IOPadOut16mA    u_pad_fire_1        (.pad(fire[1]), .c2p(fire_c2p[1]));
    sg13g2_IOPadOut16mA    u_pad_fire_2        (.pad(fire[2]), .c2p(fire_c2p[2]));
    sg13g2_IOPadOut16mA    u_pad_fire_3        (.pad(fire[3]), .c2p(fire_c2p[3]));
    sg13g2_IOPadOut16mA    u_pad_fire_4        (.pad(fire[4]), .c2p(fire_c2p[4]));
    sg13g2_IOPadOut16mA    u_pad_fire_5        (.pad(fire[5]), .c2p(fire_c2p[5]));
    sg13g2_IOPadOut16mA    u_pad_fire_6        (.pad(fire[6]), .c2p(fire_c2p[6]));
    sg13g2_IOPadOut16mA    u_pad_fire_7        (.pad(fire[7]), .c2p(fire_c2p[7]));
    sg13g2_IOPadOut16mA    u_pad_fire_8        (.pad(fire[8]), .c2p(fire_c2p[8]));
    sg13g2_IOPadOut16mA    u_pad_fire_9        (.pad(fire[9]), .c2p(fire_c2p[9]));
    sg13g2_IOPadOut16mA    u_pad_fire_10       (.pad(fire[10]), .c2p(fire_c2p[10]));
    sg13g2_IOPadOut16mA    u_pad_fire_11       (.pad(fire[11]), .c2p(fire_c2p[11]));
    sg13g2_IOPadOut16mA    u_pad_fire_12       (.pad(fire[12]), .c2p(fire_c2p[12]));
    sg13g2_IOPadOut16mA    u_pad_fire_13       (.pad(fire[13]), .c2p(fire_c2p[13]));
    sg13g2_IOPadOut16mA    u_pad_fire_14       (.pad(fire[14]), .c2p(fire_c2p[14]));
    sg13g2_IOPadOut16mA    u_pad_fire_15       (.pad(fire[15]), .c2p(fire_c2p[15]));

    // South pads
    sg13g2_IOPadIn         u_pad_host_clk      (.pad(host_clk), .p2c(host_clk_p2c));
    sg13g2_IOPadIn         u_pad_host_valid    (.pad(host_valid), .p2c(host_valid_p2c));
    sg13g2_IOPadIn         u_pad_host_d_0      (.pad(host_d[0]), .p2c(host_d_p2c[0]));
    sg13g2_IOPadIn         u_pad_host_d_1      (.pad(host_d[1]), .p2c(host_d_p2c[1]));
    sg13g2_IOPadIn         u_pad_host_d_2      (.pad(host_d[2]), .p2c(host_d_p2c[2]));
    sg13g2_IOPadIn         u_pad_host_d_3      (.pad(host_d[3]), .p2c(host_d_p2c[3]));
    sg13g2_IOPadOut16mA    u_pad_out_valid     (.pad(out_valid), .c2p(out_valid_c2p));
    sg13g2_IOPadOut16mA    u_pad_out_d_0       (.pad(out_d[0]), .c2p(out_d_c2p[0]));
    sg13g2_IOPadOut16mA    u_pad_out_d_1       (.pad(out_d[1]), .c2p(out_d_c2p[1]));
    sg13g2_IOPadOut16mA    u_pad_out_d_2       (.pad(out_d[2]), .c2p(out_d_c2p[2]));
    sg13g2_IOPadOut16mA    u_pad_out_d_3       (.pad(out_d[3]), .c2p(out_d_c2p[3]));
    sg13g2_IOPadOut16mA    u_pad_out_d_4       (.pad(out_d[4]), .c2p(out_d_c2p[4]));
    sg13g2_IOPadOut16mA    u_pad_out_d_5       (.pad(out_d[5]), .c2p(out_d_c2p[5]));
    sg13g2_IOPadOut16mA    u_pad_out_d_6       (.pad(out_d[6]), .c2p(out_d_c2p[6]));
    sg13g2_IOPadOut16mA    u_pad_out_d_7       (.pad(out_d[7]), .c2p(out_d_c2p[7]));
    sg13g2_IOPadOut16mA    u_pad_out_clk       (.pad(out_clk), .c2p(out_clk_c2p));
    (* keep *) sg13g2_IOPadVdd     u_pad_vdd_south ();
    (* keep *) sg13g2_IOPadVss     u_pad_vss_south ();
    (* keep *) sg13g2_IOPadIOVdd   u_pad_iovdd_south ();
    (* keep *) sg13g2_IOPadIOVss   u_pad_iovss_south ();

    // Instantiate the functional core
    armyworm_core #(
        .TAPS (TAPS)
    ) u_core (
        .adc_clk      (adc_clk_p2c),
        .adc_frame    (adc_frame_p2c),
        .adc_d        (adc_d_p2c),
        .clk          (clk_p2c),
        .rst_n        (rst_n_p2c),
        .trig         (trig_p2c),
        .host_clk     (host_clk_p2c),
        .host_valid   (host_valid_p2c),
        .host_d       (host_d_p2c),
        .fire         (core_fire),
        .out_clk      (core_out_clk),
        .out_valid    (core_out_valid),
        .out_d        (core_out_d),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .mbist_run    (mbist_run),
        .mbist_inject (mbist_inject),
        .mbist_fail   (mbist_fail),
        .mbist_done   (mbist_done),
        .mbist_cycles (mbist_cycles),
        .scan_out     (core_scan_out)
    );

    // Instantiate the TAP controller
    tap_ctrl u_tap (
        .tck          (tck_p2c),
        .trst_n       (trst_n_p2c),
        .tms          (tms_p2c),
        .tdi          (tdi_p2c),
        .tdo          (tdo_c2p),
        .tdo_en       (tdo_en),
        .bsr_capture  (bsr_capture),
        .bsr_shift    (bsr_shift),
        .bsr_update   (bsr_update),
        .tap_reset    (tap_reset),
        .extest       (extest),
        .bsr_tdo      (bsr_chain[0]),
        .test_mode    (test_mode),
        .mbist_run    (mbist_run),
        .mbist_inject (mbist_inject),
        .mbist_fail   (mbist_fail),
        .mbist_done   (mbist_done),
        .mbist_cycles (mbist_cycles)
    );

    // Multiplex scan enable and scan outputs in test mode
    genvar chain;

    // These are kit cells so that synthesis keeps the scan-out path while the
    // core still ties scan_out low; the stitching after placement connects it.
    sg13g2_and2_1 u_scan_en_gate (
        .A (test_mode),
        .B (trig_p2c),
        .X (scan_en)
    );

    // Hold the fire pads low in test mode except while shifting
    // The pulsers stay connected in production test, so a chain's last flop
    // reaches its fire pad only while scan_en is high, never in capture.
    generate
        for (chain = 0; chain < 16; chain = chain + 1) begin : u_scan_out_gate
            sg13g2_and2_1 u_cell (
                .A (core_scan_out[chain]),
                .B (scan_en),
                .X (scan_data[chain])
            );
        end

        for (chain = 0; chain < 16; chain = chain + 1) begin : u_scan_out_mux
            sg13g2_mux2_1 u_cell (
                .A0 (core_fire[chain]),
                .A1 (scan_data[chain]),
                .S  (test_mode),
                .X  (fire_data[chain])
            );
        end
    endgenerate

    // Chain the boundary-scan register, bit 0 nearest TDO
    assign bsr_ctrl      = {extest, tap_reset, bsr_update, bsr_capture, bsr_shift};
    assign bsr_chain[69] = tdi_p2c;

    //           cell       tck      control        scan in         scan out        pad
    bsr_cell     u_bsr_0   (tck_p2c, bsr_ctrl[1:0], bsr_chain[1],   bsr_chain[0],   adc_d_p2c[0]);
    bsr_cell     u_bsr_1   (tck_p2c, bsr_ctrl[1:0], bsr_chain[2],   bsr_chain[1],   adc_d_p2c[1]);
    bsr_cell     u_bsr_2   (tck_p2c, bsr_ctrl[1:0], bsr_chain[3],   bsr_chain[2],   adc_d_p2c[2]);
    bsr_cell     u_bsr_3   (tck_p2c, bsr_ctrl[1:0], bsr_chain[4],   bsr_chain[3],   adc_d_p2c[3]);
    bsr_cell     u_bsr_4   (tck_p2c, bsr_ctrl[1:0], bsr_chain[5],   bsr_chain[4],   adc_d_p2c[4]);
    bsr_cell     u_bsr_5   (tck_p2c, bsr_ctrl[1:0], bsr_chain[6],   bsr_chain[5],   adc_d_p2c[5]);
    bsr_cell     u_bsr_6   (tck_p2c, bsr_ctrl[1:0], bsr_chain[7],   bsr_chain[6],   adc_d_p2c[6]);
    bsr_cell     u_bsr_7   (tck_p2c, bsr_ctrl[1:0], bsr_chain[8],   bsr_chain[7],   adc_d_p2c[7]);
    bsr_cell     u_bsr_8   (tck_p2c, bsr_ctrl[1:0], bsr_chain[9],   bsr_chain[8],   adc_d_p2c[8]);
    bsr_cell     u_bsr_9   (tck_p2c, bsr_ctrl[1:0], bsr_chain[10],  bsr_chain[9],   adc_d_p2c[9]);
    bsr_cell     u_bsr_10  (tck_p2c, bsr_ctrl[1:0], bsr_chain[11],  bsr_chain[10],  adc_d_p2c[10]);
    bsr_cell     u_bsr_11  (tck_p2c, bsr_ctrl[1:0], bsr_chain[12],  bsr_chain[11],  adc_d_p2c[11]);
    bsr_cell     u_bsr_12  (tck_p2c, bsr_ctrl[1:0], bsr_chain[13],  bsr_chain[12],  adc_d_p2c[12]);
    bsr_cell     u_bsr_13  (tck_p2c, bsr_ctrl[1:0], bsr_chain[14],  bsr_chain[13],  adc_d_p2c[13]);
    bsr_cell     u_bsr_14  (tck_p2c, bsr_ctrl[1:0], bsr_chain[15],  bsr_chain[14],  adc_d_p2c[14]);
    bsr_cell     u_bsr_15  (tck_p2c, bsr_ctrl[1:0], bsr_chain[16],  bsr_chain[15],  adc_d_p2c[15]);
    bsr_cell     u_bsr_16  (tck_p2c, bsr_ctrl[1:0], bsr_chain[17],  bsr_chain[16],  adc_d_p2c[16]);
    bsr_cell     u_bsr_17  (tck_p2c, bsr_ctrl[1:0], bsr_chain[18],  bsr_chain[17],  adc_d_p2c[17]);
    bsr_cell     u_bsr_18  (tck_p2c, bsr_ctrl[1:0], bsr_chain[19],  bsr_chain[18],  adc_d_p2c[18]);
    bsr_cell     u_bsr_19  (tck_p2c, bsr_ctrl[1:0], bsr_chain[20],  bsr_chain[19],  adc_d_p2c[19]);
    bsr_cell     u_bsr_20  (tck_p2c, bsr_ctrl[1:0], bsr_chain[21],  bsr_chain[20],  adc_d_p2c[20]);
    bsr_cell     u_bsr_21  (tck_p2c, bsr_ctrl[1:0], bsr_chain[22],  bsr_chain[21],  adc_d_p2c[21]);
    bsr_cell     u_bsr_22  (tck_p2c, bsr_ctrl[1:0], bsr_chain[23],  bsr_chain[22],  adc_d_p2c[22]);
    bsr_cell     u_bsr_23  (tck_p2c, bsr_ctrl[1:0], bsr_chain[24],  bsr_chain[23],  adc_d_p2c[23]);
    bsr_cell     u_bsr_24  (tck_p2c, bsr_ctrl[1:0], bsr_chain[25],  bsr_chain[24],  adc_d_p2c[24]);
    bsr_cell     u_bsr_25  (tck_p2c, bsr_ctrl[1:0], bsr_chain[26],  bsr_chain[25],  adc_d_p2c[25]);
    bsr_cell     u_bsr_26  (tck_p2c, bsr_ctrl[1:0], bsr_chain[27],  bsr_chain[26],  adc_d_p2c[26]);
    bsr_cell     u_bsr_27  (tck_p2c, bsr_ctrl[1:0], bsr_chain[28],  bsr_chain[27],  adc_d_p2c[27]);
    bsr_cell     u_bsr_28  (tck_p2c, bsr_ctrl[1:0], bsr_chain[29],  bsr_chain[28],  adc_d_p2c[28]);
    bsr_cell     u_bsr_29  (tck_p2c, bsr_ctrl[1:0], bsr_chain[30],  bsr_chain[29],  adc_d_p2c[29]);
    bsr_cell     u_bsr_30  (tck_p2c, bsr_ctrl[1:0], bsr_chain[31],  bsr_chain[30],  adc_d_p2c[30]);
    bsr_cell     u_bsr_31  (tck_p2c, bsr_ctrl[1:0], bsr_chain[32],  bsr_chain[31],  adc_d_p2c[31]);
    bsr_cell     u_bsr_32  (tck_p2c, bsr_ctrl[1:0], bsr_chain[33],  bsr_chain[32],  adc_clk_p2c);
    bsr_cell     u_bsr_33  (tck_p2c, bsr_ctrl[1:0], bsr_chain[34],  bsr_chain[33],  adc_frame_p2c);
    bsr_cell     u_bsr_34  (tck_p2c, bsr_ctrl[1:0], bsr_chain[35],  bsr_chain[34],  clk_p2c);
    bsr_cell     u_bsr_35  (tck_p2c, bsr_ctrl[1:0], bsr_chain[36],  bsr_chain[35],  rst_n_p2c);
    bsr_cell     u_bsr_36  (tck_p2c, bsr_ctrl[1:0], bsr_chain[37],  bsr_chain[36],  trig_p2c);

    //           cell       tck      reset       control   scan in         scan out        core               pad
    bsr_out_cell u_bsr_37  (tck_p2c, trst_n_p2c, bsr_ctrl, bsr_chain[38],  bsr_chain[37],  fire_data[0],      fire_c2p[0]);
    bsr_out_cell u_bsr_38  (tck_p2c, trst_n_p2c, bsr_ctrl, bsr_chain[39],  bsr_chain[38],  fire_data[1],      fire_c2p[1]);
    bsr_out_cell u_bsr_39  (tck_p2c, trst_n_p2c, bsr_ctrl, bsr_chain[40],  bsr_chain[39],  fire_data[2],      fire_c2p[2]);
    bsr_out_cell u_bsr_40  (tck_p2c, trst_n_p2c, bsr_ctrl, bsr_chain[41],  bsr_chain[40],  fire_data[3],      fire_c2p[3]);
    bsr_out_cell u_bsr_41  (tck_p2c, trst_n_p2c, bsr_ctrl, bsr_chain[42],  bsr_chain[41],  fire_data[4],      fire_c2p[4]);
    bsr_out_cell u_bsr_42  (tck_p2c, trst_n_p2c, bsr_ctrl, bsr_chain[43],  bsr_chain[42],  fire_data[5],      fire_c2p[5]);
    bsr_out_cell u_bsr_43  (tck_p2c, trst_n_p2c, bsr_ctrl, bsr_chain[44],  bsr_chain[43],  fire_data[6],      fire_c2p[6]);
    bsr_out_cell u_bsr_44  (tck_p2c, trst_n_p2c, bsr_ctrl, bsr_chain[45],  bsr_chain[44],  fire_data[7],      fire_c2p[7]);
    bsr_out_cell u_bsr_45  (tck_p2c, trst_n_p2c, bsr_ctrl, bsr_chain[46],  bsr_chain[45],  fire_data[8],      fire_c2p[8]);
    bsr_out_cell u_bsr_46  (tck_p2c, trst_n_p2c, bsr_ctrl, bsr_chain[47],  bsr_chain[46],  fire_data[9],      fire_c2p[9]);
    bsr_out_cell u_bsr_47  (tck_p2c, trst_n_p2c, bsr_ctrl, bsr_chain[48],  bsr_chain[47],  fire_data[10],     fire_c2p[10]);
    bsr_out_cell u_bsr_48  (tck_p2c, trst_n_p2c, bsr_ctrl, bsr_chain[49],  bsr_chain[48],  fire_data[11],     fire_c2p[11]);
    bsr_out_cell u_bsr_49  (tck_p2c, trst_n_p2c, bsr_ctrl, bsr_chain[50],  bsr_chain[49],  fire_data[12],     fire_c2p[12]);
    bsr_out_cell u_bsr_50  (tck_p2c, trst_n_p2c, bsr_ctrl, bsr_chain[51],  bsr_chain[50],  fire_data[13],     fire_c2p[13]);
    bsr_out_cell u_bsr_51  (tck_p2c, trst_n_p2c, bsr_ctrl, bsr_chain[52],  bsr_chain[51],  fire_data[14],     fire_c2p[14]);
    bsr_out_cell u_bsr_52  (tck_p2c, trst_n_p2c, bsr_ctrl, bsr_chain[53],  bsr_chain[52],  fire_data[15],     fire_c2p[15]);

    //           cell       tck      control        scan in         scan out        pad
    bsr_cell     u_bsr_53  (tck_p2c, bsr_ctrl[1:0], bsr_chain[54],  bsr_chain[53],  host_clk_p2c);
    bsr_cell     u_bsr_54  (tck_p2c, bsr_ctrl[1:0], bsr_chain[55],  bsr_chain[54],  host_valid_p2c);
    bsr_cell     u_bsr_55  (tck_p2c, bsr_ctrl[1:0], bsr_chain[56],  bsr_chain[55],  host_d_p2c[0]);
    bsr_cell     u_bsr_56  (tck_p2c, bsr_ctrl[1:0], bsr_chain[57],  bsr_chain[56],  host_d_p2c[1]);
    bsr_cell     u_bsr_57  (tck_p2c, bsr_ctrl[1:0], bsr_chain[58],  bsr_chain[57],  host_d_p2c[2]);
    bsr_cell     u_bsr_58  (tck_p2c, bsr_ctrl[1:0], bsr_chain[59],  bsr_chain[58],  host_d_p2c[3]);

    //           cell       tck      reset       control   scan in         scan out        core               pad
    bsr_out_cell u_bsr_59  (tck_p2c, trst_n_p2c, bsr_ctrl, bsr_chain[60],  bsr_chain[59],  core_out_valid,    out_valid_c2p);
    bsr_out_cell u_bsr_60  (tck_p2c, trst_n_p2c, bsr_ctrl, bsr_chain[61],  bsr_chain[60],  core_out_d[0],     out_d_c2p[0]);
    bsr_out_cell u_bsr_61  (tck_p2c, trst_n_p2c, bsr_ctrl, bsr_chain[62],  bsr_chain[61],  core_out_d[1],     out_d_c2p[1]);
    bsr_out_cell u_bsr_62  (tck_p2c, trst_n_p2c, bsr_ctrl, bsr_chain[63],  bsr_chain[62],  core_out_d[2],     out_d_c2p[2]);
    bsr_out_cell u_bsr_63  (tck_p2c, trst_n_p2c, bsr_ctrl, bsr_chain[64],  bsr_chain[63],  core_out_d[3],     out_d_c2p[3]);
    bsr_out_cell u_bsr_64  (tck_p2c, trst_n_p2c, bsr_ctrl, bsr_chain[65],  bsr_chain[64],  core_out_d[4],     out_d_c2p[4]);
    bsr_out_cell u_bsr_65  (tck_p2c, trst_n_p2c, bsr_ctrl, bsr_chain[66],  bsr_chain[65],  core_out_d[5],     out_d_c2p[5]);
    bsr_out_cell u_bsr_66  (tck_p2c, trst_n_p2c, bsr_ctrl, bsr_chain[67],  bsr_chain[66],  core_out_d[6],     out_d_c2p[6]);
    bsr_out_cell u_bsr_67  (tck_p2c, trst_n_p2c, bsr_ctrl, bsr_chain[68],  bsr_chain[67],  core_out_d[7],     out_d_c2p[7]);
    bsr_out_cell u_bsr_68  (tck_p2c, trst_n_p2c, bsr_ctrl, bsr_chain[69],  bsr_chain[68],  core_out_clk,      out_clk_c2p);

endmodule

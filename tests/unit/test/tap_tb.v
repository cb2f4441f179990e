// TAP and boundary-scan unit bench on the chip top

`timescale 1ns/1ps

module tap_tb;

    localparam real CORE_PERIOD = 8.474;
    localparam real TCK_HALF    = 50.0;

    localparam [3:0] TEST_LOGIC_RESET = 4'hF;
    localparam [3:0] SHIFT_DR         = 4'h2;
    localparam [3:0] SHIFT_IR         = 4'hA;

    localparam [3:0] EXTEST       = 4'b0000;
    localparam [3:0] IDCODE       = 4'b0001;
    localparam [3:0] SAMPLE       = 4'b0010;
    localparam [3:0] SCAN         = 4'b0100;
    localparam [3:0] MBIST        = 4'b0101;
    localparam [3:0] MBIST_STATUS = 4'b0110;
    localparam [3:0] BYPASS       = 4'b1111;

    reg         adc_clk = 1'b0;
    reg         adc_frame = 1'b0;
    reg  [31:0] adc_d = 32'd0;
    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         trig = 1'b0;
    reg         tck = 1'b0;
    reg         tms = 1'b1;
    reg         tdi = 1'b1;
    reg         trst_n = 1'b0;
    reg         host_clk = 1'b0;
    reg         host_valid = 1'b0;
    reg  [3:0]  host_d = 4'd0;
    wire        tdo;
    wire [15:0] fire;
    wire        out_clk;
    wire        out_valid;
    wire [7:0]  out_d;

    reg         clk_run = 1'b1;
    integer     errors = 0;
    reg         tdo_sample;
    reg  [3:0]  model_state;
    reg  [31:0] arcs;
    reg  [3:0]  ir_out;
    reg  [68:0] bsr_out;
    reg  [68:0] bsr_in;
    reg  [68:0] bsr_expected;
    reg  [31:0] dr_out;
    integer     i;
    integer     seed;

    always #(CORE_PERIOD / 2.0) if (clk_run) clk = ~clk;

    armyworm dut (
        .adc_clk    (adc_clk),
        .adc_frame  (adc_frame),
        .adc_d      (adc_d),
        .clk        (clk),
        .rst_n      (rst_n),
        .trig       (trig),
        .tck        (tck),
        .tms        (tms),
        .tdi        (tdi),
        .trst_n     (trst_n),
        .tdo        (tdo),
        .fire       (fire),
        .host_clk   (host_clk),
        .host_valid (host_valid),
        .host_d     (host_d),
        .out_clk    (out_clk),
        .out_valid  (out_valid),
        .out_d      (out_d)
    );

    // Report a mismatch
    task check;
        input         ok;
        input [511:0] what;
        begin
            if (!ok) begin
                errors = errors + 1;
                $display("  ERROR at %0t ns: %0s", $time, what);
            end
        end
    endtask

    // Reference state machine of IEEE 1149.1
    function [3:0] next_state;
        input [3:0] state;
        input       mode;
        begin
            case (state)
                4'hF: next_state = mode ? 4'hF : 4'hC;
                4'hC: next_state = mode ? 4'h7 : 4'hC;
                4'h7: next_state = mode ? 4'h4 : 4'h6;
                4'h6: next_state = mode ? 4'h1 : 4'h2;
                4'h2: next_state = mode ? 4'h1 : 4'h2;
                4'h1: next_state = mode ? 4'h5 : 4'h3;
                4'h3: next_state = mode ? 4'h0 : 4'h3;
                4'h0: next_state = mode ? 4'h5 : 4'h2;
                4'h5: next_state = mode ? 4'h7 : 4'hC;
                4'h4: next_state = mode ? 4'hF : 4'hE;
                4'hE: next_state = mode ? 4'h9 : 4'hA;
                4'hA: next_state = mode ? 4'h9 : 4'hA;
                4'h9: next_state = mode ? 4'hD : 4'hB;
                4'hB: next_state = mode ? 4'h8 : 4'hB;
                4'h8: next_state = mode ? 4'hD : 4'hA;
                4'hD: next_state = mode ? 4'h7 : 4'hC;
                default: next_state = 4'hx;
            endcase
        end
    endfunction

    // One TCK period; TDO is sampled just before the rising edge
    task clock_tap;
        input mode;
        input data;
        begin
            tms = mode;
            tdi = data;
            #(TCK_HALF);
            tdo_sample = tdo;
            tck = 1'b1;
            model_state = next_state(model_state, mode);
            #(TCK_HALF);
            tck = 1'b0;
        end
    endtask

    // TDO drives only in the shift states
    always @(negedge tck) begin
        #1;
        if ((dut.u_tap.state == SHIFT_IR) || (dut.u_tap.state == SHIFT_DR)) begin
            check(tdo !== 1'bz, "tdo not driven in a shift state");
        end else begin
            check(tdo === 1'bz, "tdo driven outside the shift states");
        end
    end

    // Walk to Run-Test/Idle through Test-Logic-Reset
    task reset_by_tms;
        begin
            for (i = 0; i < 5; i = i + 1) begin
                clock_tap(1'b1, 1'b1);
            end
            check(dut.u_tap.state == TEST_LOGIC_RESET, "five TMS ones reach Test-Logic-Reset");
            clock_tap(1'b0, 1'b1);
        end
    endtask

    // Load an instruction from Run-Test/Idle, returning the captured bits
    task load_ir;
        input  [3:0] code;
        output [3:0] captured;
        integer      bit_index;
        begin
            clock_tap(1'b1, 1'b1);
            clock_tap(1'b1, 1'b1);
            clock_tap(1'b0, 1'b1);
            clock_tap(1'b0, 1'b1);
            for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin
                clock_tap(bit_index == 3, code[bit_index]);
                captured[bit_index] = tdo_sample;
            end
            clock_tap(1'b1, 1'b1);
            clock_tap(1'b0, 1'b1);
        end
    endtask

    // Scan a data register of up to 69 bits from Run-Test/Idle
    task scan_dr;
        input  integer length;
        input  [68:0]  data_in;
        output [68:0]  data_out;
        integer        bit_index;
        begin
            data_out = 69'd0;
            clock_tap(1'b1, 1'b1);
            clock_tap(1'b0, 1'b1);
            clock_tap(1'b0, 1'b1);
            for (bit_index = 0; bit_index < length; bit_index = bit_index + 1) begin
                clock_tap(bit_index == length - 1, data_in[bit_index]);
                data_out[bit_index] = tdo_sample;
            end
            clock_tap(1'b1, 1'b1);
            clock_tap(1'b0, 1'b1);
        end
    endtask

    // Boundary-scan capture expected from the pads and the stand-in core
    function [68:0] bsr_capture;
        input dummy;
        begin
            bsr_capture[31:0]  = adc_d;
            bsr_capture[32]    = adc_clk;
            bsr_capture[33]    = adc_frame;
            bsr_capture[34]    = clk;
            bsr_capture[35]    = rst_n;
            bsr_capture[36]    = trig;
            bsr_capture[52:37] = adc_d[31:16];
            bsr_capture[53]    = host_clk;
            bsr_capture[54]    = host_valid;
            bsr_capture[58:55] = host_d;
            bsr_capture[59]    = host_valid;
            bsr_capture[67:60] = {host_d, ~host_d};
            bsr_capture[68]    = adc_frame;
        end
    endfunction

    // Output pads as seen by the board
    function [68:0] pads_of_outputs;
        input dummy;
        begin
            pads_of_outputs        = 69'd0;
            pads_of_outputs[52:37] = fire;
            pads_of_outputs[59]    = out_valid;
            pads_of_outputs[67:60] = out_d;
            pads_of_outputs[68]    = out_clk;
        end
    endfunction

    localparam [68:0] OUTPUT_BITS = {1'b1, 8'hFF, 1'b1, 6'd0, 16'hFFFF, 37'd0};

    // Run the BIST through the TAP and read its status
    task bist_through_tap;
        input  [31:0] status_in;
        output [31:0] status_out;
        reg    [68:0] wide;
        begin
            load_ir(MBIST, ir_out);
            check(dut.u_core.mbist_run === 1'b1, "mbist_run follows the MBIST instruction");
            for (i = 0; i < 600; i = i + 1) begin
                clock_tap(1'b0, 1'b1);
            end
            load_ir(MBIST_STATUS, ir_out);
            check(dut.u_core.mbist_run === 1'b0, "mbist_run falls with another instruction");
            scan_dr(32, {37'd0, status_in}, wide);
            status_out = wide[31:0];
        end
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 7;
        end
        model_state = TEST_LOGIC_RESET;

        // Asynchronous TAP reset with TCK and TMS toggling
        $display("tap_tb: trst_n held low");
        repeat (4) clock_tap(1'b0, 1'b0);
        check(dut.u_tap.state == TEST_LOGIC_RESET, "trst_n holds Test-Logic-Reset");
        check(tdo === 1'bz, "tdo released in reset");
        trst_n = 1'b1;
        repeat (4) @(posedge clk);
        rst_n = 1'b1;
        model_state = TEST_LOGIC_RESET;

        // IDCODE is selected from Test-Logic-Reset
        $display("tap_tb: IDCODE after reset");
        clock_tap(1'b0, 1'b1);
        scan_dr(32, 69'd0, bsr_out);
        $display("  IDCODE %08h", bsr_out[31:0]);
        check(bsr_out[31:0] == 32'h2A3B1001, "IDCODE value");

        // Random state walk against the reference
        $display("tap_tb: state walk");
        arcs = 32'd0;
        for (i = 0; i < 1200; i = i + 1) begin
            tdo_sample = $random(seed);
            arcs[{model_state, tdo_sample}] = 1'b1;
            clock_tap(tdo_sample, 1'b1);
            check(dut.u_tap.state == model_state, "state differs from the reference");
        end
        $display("  %0d of 32 transitions taken", count_ones(arcs));
        check(arcs == 32'hFFFFFFFF, "every transition taken");
        reset_by_tms;

        // Capture-IR loads 0001
        $display("tap_tb: instruction capture");
        load_ir(BYPASS, ir_out);
        check(ir_out == 4'b0001, "Capture-IR value");

        // BYPASS is one bit and captures 0; an unused code acts the same
        $display("tap_tb: bypass");
        scan_dr(9, 69'h0B5, bsr_out);
        check(bsr_out[8:0] == 9'h16A, "BYPASS delay and capture");
        load_ir(4'b1010, ir_out);
        scan_dr(9, 69'h14B, bsr_out);
        check(bsr_out[8:0] == 9'h096, "unused code acts as BYPASS");

        // SAMPLE/PRELOAD observes and leaves the pads alone
        $display("tap_tb: SAMPLE/PRELOAD");
        clk_run = 1'b0;
        #20;
        clk = 1'b1;
        adc_d = 32'hA5C396E1;
        adc_clk = 1'b1;
        adc_frame = 1'b0;
        host_clk = 1'b1;
        host_valid = 1'b1;
        host_d = 4'b1010;
        trig = 1'b0;
        load_ir(SAMPLE, ir_out);
        bsr_in = 69'h0F_0F0F_0F0F_0F0F_0F0F;
        bsr_expected = bsr_capture(1'b0);
        scan_dr(69, bsr_in, bsr_out);
        check(bsr_out == bsr_expected, "SAMPLE capture");
        if (bsr_out != bsr_expected) begin
            $display("  got %018h, expected %018h", bsr_out, bsr_expected);
        end
        check(fire == 16'hA5C3 && out_d == 8'hA5 && out_valid && !out_clk, "pads functional in SAMPLE");

        // EXTEST drives the preloaded values and captures the pins
        $display("tap_tb: EXTEST");
        load_ir(EXTEST, ir_out);
        check((pads_of_outputs(1'b0) & OUTPUT_BITS) == (bsr_in & OUTPUT_BITS), "EXTEST drives the preloaded outputs");
        adc_d = 32'h3C5A0FF0;
        adc_frame = 1'b1;
        host_valid = 1'b0;
        host_d = 4'b0110;
        trig = 1'b1;
        clk = 1'b0;
        bsr_in = ~69'h0F_0F0F_0F0F_0F0F_0F0F;
        bsr_expected = bsr_capture(1'b0);
        scan_dr(69, bsr_in, bsr_out);
        check(bsr_out == bsr_expected, "EXTEST capture");
        if (bsr_out != bsr_expected) begin
            $display("  got %018h, expected %018h", bsr_out, bsr_expected);
        end
        check((pads_of_outputs(1'b0) & OUTPUT_BITS) == (bsr_in & OUTPUT_BITS), "EXTEST drives the updated outputs");
        bsr_in = {69{1'b1}};
        scan_dr(69, bsr_in, bsr_out);
        check(fire == 16'hFFFF && out_d == 8'hFF && out_valid && out_clk, "EXTEST drives all ones");

        // Test-Logic-Reset clears the update stage
        $display("tap_tb: update stage cleared by Test-Logic-Reset");
        reset_by_tms;
        check(fire == 16'h3C5A && out_d == 8'h69 && !out_valid && out_clk, "pads functional after Test-Logic-Reset");
        load_ir(EXTEST, ir_out);
        check(fire == 16'h0000 && out_d == 8'h00 && !out_valid && !out_clk, "update stage cleared");

        // trst_n clears the update stage with no clock
        $display("tap_tb: trst_n during EXTEST");
        scan_dr(69, {69{1'b1}}, bsr_out);
        check(fire == 16'hFFFF, "EXTEST drives all ones again");
        #(TCK_HALF);
        trst_n = 1'b0;
        #(TCK_HALF);
        check(fire == 16'h3C5A && out_d == 8'h69, "pads functional under trst_n");
        check(dut.u_tap.state == TEST_LOGIC_RESET, "trst_n forces Test-Logic-Reset");
        trst_n = 1'b1;
        model_state = TEST_LOGIC_RESET;
        clock_tap(1'b0, 1'b1);
        load_ir(EXTEST, ir_out);
        check(fire == 16'h0000, "update stage cleared by trst_n");
        reset_by_tms;

        // SCAN sets test mode: fire shows the scan outputs, trig is the scan enable
        $display("tap_tb: SCAN");
        load_ir(SCAN, ir_out);
        check(dut.u_core.test_mode === 1'b1, "test_mode set by SCAN");
        check(fire == ~adc_d[15:0], "fire pads carry the scan outputs");
        trig = 1'b1;
        #1;
        check(dut.u_core.scan_en === 1'b1, "scan_en follows trig");
        trig = 1'b0;
        #1;
        check(dut.u_core.scan_en === 1'b0, "scan_en low with trig low");
        scan_dr(5, 69'h13, bsr_out);
        check(bsr_out[4:0] == 5'h06, "SCAN selects the bypass register");
        trst_n = 1'b0;
        #(TCK_HALF);
        check(dut.u_core.test_mode === 1'b0 && fire == adc_d[31:16], "trst_n leaves test mode");
        trst_n = 1'b1;
        model_state = TEST_LOGIC_RESET;
        clock_tap(1'b0, 1'b1);

        // Memory BIST through the TAP
        $display("tap_tb: MBIST");
        clk_run = 1'b1;
        rst_n = 1'b0;
        repeat (4) @(posedge clk);
        rst_n = 1'b1;
        load_ir(MBIST_STATUS, ir_out);
        scan_dr(32, 69'd0, bsr_out);
        check(bsr_out[31:0] == 32'd0, "status cleared by reset");
        bist_through_tap(32'd0, dr_out);
        $display("  clean run: fail %03h done %0d inject %0d cycles %0d", dr_out[11:0], dr_out[12], dr_out[13], dr_out[29:14]);
        check(dr_out[12] && dr_out[11:0] == 12'h000 && !dr_out[13], "clean run status");
        check(dr_out[29:14] == 16'd5124 && dr_out[31:30] == 2'b00, "cycle count and spare bits");
        check(dut.u_core.mbist_inject === 1'b0, "inject clear");
        scan_dr(32, 69'h2000, bsr_out);
        check(dut.u_core.mbist_inject === 1'b1, "inject armed by bit 13");
        bist_through_tap(32'h2000, dr_out);
        $display("  armed run: fail %03h done %0d inject %0d cycles %0d", dr_out[11:0], dr_out[12], dr_out[13], dr_out[29:14]);
        check(dr_out[12] && dr_out[11:0] == 12'h001 && dr_out[13], "armed run status");
        scan_dr(32, 69'h0, bsr_out);
        check(dut.u_core.mbist_inject === 1'b0, "inject cleared by bit 13");

        if (errors == 0) begin
            $display("tap_tb: PASS");
        end else begin
            $display("tap_tb: FAIL (%0d errors)", errors);
        end
        $finish;
    end

    function integer count_ones;
        input [31:0] value;
        integer      k;
        begin
            count_ones = 0;
            for (k = 0; k < 32; k = k + 1) begin
                count_ones = count_ones + value[k];
            end
        end
    endfunction

    // Stop a hung run
    initial begin
        #2000000;
        $display("tap_tb: FAIL (watchdog)");
        $finish;
    end

endmodule

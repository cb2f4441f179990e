// Boundary-scan testbench

`timescale 1ns/10ps

module bscan_tb;

    `include "tap.vh"

    localparam real TCK_HALF = 50.0;
    localparam integer MAX_SCAN = 256;

    reg         tck    = 1'b0;
    reg         tms    = 1'b1;
    reg         tdi    = 1'b1;
    reg         trst_n = 1'b1;
    wire        tdo;
    wire        adc_clk;
    wire        adc_frame;
    wire [31:0] adc_d;
    wire        clk;
    wire        rst_n;
    wire        trig;
    wire        host_clk;
    wire        host_valid;
    wire [3:0]  host_d;
    wire [15:0] fire;
    wire        out_clk;
    wire        out_valid;
    wire [7:0]  out_d;

    reg  [BSR_LENGTH-1:0] drive = {BSR_LENGTH{1'b0}};
    wire [BSR_LENGTH-1:0] observed;
    reg  [BSR_LENGTH-1:0] pads_at_edge;
    reg  [8*16-1:0]       cell_name [0:BSR_LENGTH-1];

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

    // Wire each cell's pad in the order of the BSDL file
    `include "bsr_pads.vh"

    integer ir_errors     = 0;
    integer tdo_errors    = 0;
    integer passed        = 0;
    integer failed        = 0;
    integer output_errors = 0;
    integer input_errors  = 0;
    integer errors;
    integer pattern;
    integer bits;
    integer code;
    integer number;
    reg [MAX_SCAN-1:0] data_in;
    reg [MAX_SCAN-1:0] data_out;
    reg [BSR_LENGTH-1:0] values;
    reg [BSR_LENGTH-1:0] preload;
    reg [BSR_LENGTH-1:0] captured;
    reg [BSR_LENGTH-1:0] pads;
    reg [IR_LENGTH-1:0]  instruction;
    reg                  bit_out;

    // Clock the TAP through one state, with tdo and the pads sampled before the rising edge
    task tap_step(input tms_value, input tdi_value, output tdo_value);
        begin
            tms = tms_value;
            tdi = tdi_value;
            #(TCK_HALF - 5.0);
            tdo_value    = tdo;
            pads_at_edge = observed;
            #5.0 tck = 1'b1;
            #(TCK_HALF) tck = 1'b0;
        end
    endtask

    // Expect tdo released outside Shift-IR and Shift-DR
    task expect_released(input value, input string where);
        begin
            if (value !== 1'bz) begin
                tdo_errors = tdo_errors + 1;
                if (tdo_errors <= 4) $display("bscan: tdo is %b in %0s, expected z", value, where);
            end
        end
    endtask

    // Shift the instruction register from Run-Test/Idle back to Run-Test/Idle
    task ir_scan(input [IR_LENGTH-1:0] value);
        integer i;
        reg [IR_LENGTH-1:0] shifted;
        begin
            tap_step(1'b1, 1'b1, bit_out);
            expect_released(bit_out, "Run-Test/Idle");
            tap_step(1'b1, 1'b1, bit_out);
            tap_step(1'b0, 1'b1, bit_out);
            tap_step(1'b0, 1'b1, bit_out);
            for (i = 0; i < IR_LENGTH; i = i + 1) begin
                tap_step(i == IR_LENGTH - 1, value[i], bit_out);
                shifted[i] = bit_out;
            end
            tap_step(1'b1, 1'b1, bit_out);
            tap_step(1'b0, 1'b1, bit_out);
            expect_released(bit_out, "Update-IR");
            if (shifted !== IR_CAPTURE) begin
                ir_errors = ir_errors + 1;
                $display("bscan: Capture-IR gave %b, expected %b", shifted, IR_CAPTURE);
            end
        end
    endtask

    // Shift a data register, keeping the pads seen at the capture edge
    task dr_scan(input integer length, input [MAX_SCAN-1:0] value, output [MAX_SCAN-1:0] shifted);
        integer i;
        begin
            shifted = {MAX_SCAN{1'b0}};
            tap_step(1'b1, 1'b1, bit_out);
            expect_released(bit_out, "Run-Test/Idle");
            tap_step(1'b0, 1'b1, bit_out);
            tap_step(1'b0, 1'b1, bit_out);
            pads = pads_at_edge;
            for (i = 0; i < length; i = i + 1) begin
                tap_step(i == length - 1, value[i], bit_out);
                shifted[i] = bit_out;
            end
            tap_step(1'b1, 1'b1, bit_out);
            tap_step(1'b0, 1'b1, bit_out);
            expect_released(bit_out, "Update-DR");
        end
    endtask

    task tap_reset_trst;
        begin
            #(TCK_HALF) trst_n = 1'b0;
            #(4 * TCK_HALF) trst_n = 1'b1;
            #(TCK_HALF);
        end
    endtask

    // Leave Test-Logic-Reset for Run-Test/Idle
    task tap_idle;
        begin
            tap_step(1'b0, 1'b1, bit_out);
            expect_released(bit_out, "Test-Logic-Reset");
        end
    endtask

    task report(input string name, input integer count, input string detail);
        begin
            if (count == 0) begin
                passed = passed + 1;
                $display("check %0s: PASS (%0s)", name, detail);
            end else begin
                failed = failed + 1;
                $display("check %0s: FAIL (%0d errors; %0s)", name, count, detail);
            end
        end
    endtask

    task check_idcode(input string name, input string detail);
        begin
            dr_scan(32, {MAX_SCAN{1'b0}}, data_out);
            if (data_out[31:0] !== IDCODE)
                $display("bscan: %0s read %08h, expected %08h", name, data_out[31:0], IDCODE);
            report(name, data_out[31:0] !== IDCODE, detail);
        end
    endtask

    // Bit b of each cell's number, or its complement, so that any two cells differ in some pattern
    function [BSR_LENGTH-1:0] cell_pattern(input integer index);
        integer k;
        begin
            for (k = 0; k < BSR_LENGTH; k = k + 1)
                cell_pattern[k] = ((k >> (index / 2)) & 1) ^ (index % 2);
        end
    endfunction

    initial begin
        bits = 1;
        while ((1 << bits) < BSR_LENGTH) bits = bits + 1;
        $display("bscan: %0d boundary cells, instruction register of %0d bits, IDCODE %08h",
                 BSR_LENGTH, IR_LENGTH, IDCODE);

        // Reset the TAP with trst_n and read IDCODE
        #1.0 trst_n = 1'b0;
        #(4 * TCK_HALF) trst_n = 1'b1;
        #(TCK_HALF);
        tap_idle;
        check_idcode("idcode_trst", "IDCODE selected by trst_n at power-up");

        // Check BYPASS and every code the BSDL file gives it
        ir_scan(OP_BYPASS);
        data_in = {MAX_SCAN{1'b0}};
        data_in[39:0] = 40'hA5_F00F_3C96;
        dr_scan(40, data_in, data_out);
        errors = (data_out[0] !== 1'b0) + (data_out[39:1] !== data_in[38:0]);
        if (errors) $display("bscan: BYPASS shifted out %h for %h", data_out[39:0], data_in[39:0]);
        for (code = 0; code < BYPASS_CODES; code = code + 1) begin
            instruction = OP_BYPASS_ALL[code * IR_LENGTH +: IR_LENGTH];
            ir_scan(instruction);
            data_in[7:0] = 8'hB3 ^ code;
            dr_scan(8, data_in, data_out);
            if (data_out[7:0] !== {data_in[6:0], 1'b0}) begin
                errors = errors + 1;
                $display("bscan: code %b shifted out %b for %b, expected a one-bit delay", instruction,
                         data_out[7:0], data_in[7:0]);
            end
        end
        report("bypass", errors, "one-bit delay that captures 0, under every BYPASS code");

        // Read IDCODE by instruction, then after trst_n and after five TMS-high clocks
        ir_scan(OP_IDCODE);
        check_idcode("idcode_instruction", "IDCODE by instruction");
        ir_scan(OP_BYPASS);
        tap_reset_trst;
        tap_idle;
        check_idcode("idcode_trst_bypass", "trst_n from BYPASS selects IDCODE");
        ir_scan(OP_BYPASS);
        tap_step(1'b1, 1'b1, bit_out);
        tap_step(1'b0, 1'b1, bit_out);
        tap_step(1'b0, 1'b1, bit_out);
        tap_step(1'b0, 1'b0, bit_out);
        repeat (5) tap_step(1'b1, 1'b1, bit_out);
        tap_idle;
        check_idcode("idcode_tms", "five TMS-high clocks from Shift-DR select IDCODE");

        // Sample the pads with a pattern and its complement
        errors = 0;
        ir_scan(OP_SAMPLE);
        for (pattern = 0; pattern < 2; pattern = pattern + 1) begin
            drive = cell_pattern(pattern);
            #(4 * TCK_HALF);
            dr_scan(BSR_LENGTH, {MAX_SCAN{1'b0}}, data_out);
            captured = data_out[BSR_LENGTH-1:0];
            for (number = 0; number < BSR_LENGTH; number = number + 1) begin
                if (captured[number] !== pads[number] || (captured[number] !== 1'b0 && captured[number] !== 1'b1)
                    || (!OUTPUT_CELLS[number] && captured[number] !== drive[number])) begin
                    errors = errors + 1;
                    if (errors <= 8)
                        $display("bscan: SAMPLE cell %0d (%0s) captured %b, pad %b", number, cell_name[number],
                                 captured[number], pads[number]);
                end
            end
        end
        report("sample", errors, "every cell captures its pad");

        // Preload the update stage and see it on the pads as EXTEST is loaded
        errors = 0;
        preload = cell_pattern(2 * bits - 1) ^ cell_pattern(0);
        ir_scan(OP_PRELOAD);
        data_in = {MAX_SCAN{1'b0}};
        data_in[BSR_LENGTH-1:0] = preload;
        dr_scan(BSR_LENGTH, data_in, data_out);
        ir_scan(OP_EXTEST);
        #(TCK_HALF);
        for (number = 0; number < BSR_LENGTH; number = number + 1) begin
            if (OUTPUT_CELLS[number] && observed[number] !== preload[number]) begin
                errors = errors + 1;
                if (errors <= 8)
                    $display("bscan: PRELOAD cell %0d (%0s) pad %b, expected %b", number, cell_name[number],
                             observed[number], preload[number]);
            end
        end
        report("preload", errors, "output pads take the preloaded values when EXTEST is loaded");

        // Drive every output pad and capture every input pad, each pattern with its complement
        for (pattern = 0; pattern < 2 * bits; pattern = pattern + 1) begin
            values = cell_pattern(pattern);
            drive = values;
            #(4 * TCK_HALF);
            data_in = {MAX_SCAN{1'b0}};
            data_in[BSR_LENGTH-1:0] = values;
            dr_scan(BSR_LENGTH, data_in, data_out);
            captured = data_out[BSR_LENGTH-1:0];
            #(TCK_HALF);
            errors = 0;
            for (number = 0; number < BSR_LENGTH; number = number + 1) begin
                if (OUTPUT_CELLS[number] ? observed[number] !== values[number]
                                         : captured[number] !== values[number]) begin
                    errors = errors + 1;
                    if (OUTPUT_CELLS[number]) output_errors = output_errors + 1;
                    else input_errors = input_errors + 1;
                    if (errors <= 8)
                        $display("bscan: EXTEST pattern %0d cell %0d (%0s) %0s %b, expected %b", pattern, number,
                                 cell_name[number], OUTPUT_CELLS[number] ? "pad" : "captured",
                                 OUTPUT_CELLS[number] ? observed[number] : captured[number], values[number]);
                end
            end
            $display("bscan: EXTEST pattern %0d: %0d cells wrong", pattern, errors);
        end
        report("extest_outputs", output_errors, "every output pad follows the update stage");
        report("extest_inputs", input_errors, "every input pad is captured");

        // Return to Test-Logic-Reset
        repeat (5) tap_step(1'b1, 1'b1, bit_out);
        report("ir_capture", ir_errors, "every Capture-IR gives INSTRUCTION_CAPTURE");
        report("tdo_release", tdo_errors, "tdo released outside the shift states");
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule

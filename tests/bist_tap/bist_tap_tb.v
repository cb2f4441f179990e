// Memory BIST through the TAP

`timescale 1ns/10ps

module bist_tap_tb;

    `include "tap.vh"

    localparam real CLK_PERIOD = 8.474;
    localparam real ADC_PERIOD = 20.0;
    localparam real HOST_PERIOD = 40.0;
    localparam real TCK_HALF = 50.0;

    reg         clk        = 1'b0;
    reg         adc_clk    = 1'b0;
    reg         host_clk   = 1'b0;
    reg         rst_n      = 1'b1;
    reg         trst_n     = 1'b1;
    reg         tck        = 1'b0;
    reg         tms        = 1'b1;
    reg         tdi        = 1'b1;
    wire        tdo;
    wire [15:0] fire;
    wire        out_clk;
    wire        out_valid;
    wire [7:0]  out_d;

    integer     core_cycles = 0;
    integer     ir_errors   = 0;
    integer     wait_cycles;
    integer     start;
    integer     waited;
    reg         bit_out;
    reg  [STATUS_LENGTH-1:0] status;

    armyworm dut (
        .adc_clk    (adc_clk),
        .adc_frame  (1'b0),
        .adc_d      (32'd0),
        .clk        (clk),
        .rst_n      (rst_n),
        .trig       (1'b0),
        .tck        (tck),
        .tms        (tms),
        .tdi        (tdi),
        .trst_n     (trst_n),
        .tdo        (tdo),
        .fire       (fire),
        .host_clk   (host_clk),
        .host_valid (1'b0),
        .host_d     (4'd0),
        .out_clk    (out_clk),
        .out_valid  (out_valid),
        .out_d      (out_d)
    );

`ifdef STUCK
    `include "stuck.vh"
`endif

    // Clocks
    always #(CLK_PERIOD / 2.0) clk = ~clk;
    always #(ADC_PERIOD / 2.0) adc_clk = ~adc_clk;
    always #(HOST_PERIOD / 2.0) host_clk = ~host_clk;
    always @(posedge clk) core_cycles = core_cycles + 1;

    task tap_step(input tms_value, input tdi_value, output tdo_value);
        begin
            tms = tms_value;
            tdi = tdi_value;
            #(TCK_HALF - 5.0) tdo_value = tdo;
            #5.0 tck = 1'b1;
            #(TCK_HALF) tck = 1'b0;
        end
    endtask

    // Load an instruction from Run-Test/Idle, back to Run-Test/Idle
    task ir_scan(input [IR_LENGTH-1:0] value);
        integer i;
        reg [IR_LENGTH-1:0] shifted;
        begin
            tap_step(1'b1, 1'b1, bit_out);
            tap_step(1'b1, 1'b1, bit_out);
            tap_step(1'b0, 1'b1, bit_out);
            tap_step(1'b0, 1'b1, bit_out);
            for (i = 0; i < IR_LENGTH; i = i + 1) begin
                tap_step(i == IR_LENGTH - 1, value[i], bit_out);
                shifted[i] = bit_out;
            end
            tap_step(1'b1, 1'b1, bit_out);
            tap_step(1'b0, 1'b1, bit_out);
            if (shifted !== IR_CAPTURE) begin
                ir_errors = ir_errors + 1;
                $display("bist_tap: Capture-IR gave %b, expected %b", shifted, IR_CAPTURE);
            end
        end
    endtask

    task dr_read(output [STATUS_LENGTH-1:0] shifted);
        integer i;
        begin
            tap_step(1'b1, 1'b1, bit_out);
            tap_step(1'b0, 1'b1, bit_out);
            tap_step(1'b0, 1'b1, bit_out);
            for (i = 0; i < STATUS_LENGTH; i = i + 1) begin
                tap_step(i == STATUS_LENGTH - 1, 1'b0, bit_out);
                shifted[i] = bit_out;
            end
            tap_step(1'b1, 1'b1, bit_out);
            tap_step(1'b0, 1'b1, bit_out);
        end
    endtask

    initial begin
        if (!$value$plusargs("wait_cycles=%d", wait_cycles)) begin
            $display("bist_tap: FAIL: no +wait_cycles=N given");
            $finish;
        end

        // Reset the chip with its clocks running, and the TAP
        #1.0;
        rst_n  = 1'b0;
        trst_n = 1'b0;
        #300.0 rst_n = 1'b1;
        #100.0 trst_n = 1'b1;
        #(TCK_HALF);
        tap_step(1'b0, 1'b1, bit_out);
        repeat (40) @(posedge clk);
        $display("bist_tap: chip out of reset at %0.1f ns", $realtime);

        // Start the BIST and wait
        ir_scan(OP_MBIST);
        start = core_cycles;
        $display("bist_tap: MBIST loaded at %0.1f ns, waiting %0d core cycles", $realtime, wait_cycles);
        for (waited = 1; waited <= wait_cycles; waited = waited + 1) begin
            @(posedge clk);
            if (waited % 2500 == 0) $display("bist_tap: %0d core cycles", waited);
        end

        // Read the status
        ir_scan(OP_MBIST_STATUS);
        dr_read(status);
        $display("bist_tap: MBIST_STATUS read %0d core cycles after MBIST was loaded", core_cycles - start);
        $display("status %h", status);
        $display("ir_capture errors %0d", ir_errors);
        $finish;
    end

endmodule

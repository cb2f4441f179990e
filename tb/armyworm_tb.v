// Armyworm-BF top-level testbench

`timescale 1ns/1ps

module armyworm_tb;

    localparam EXP_WORDS = 1 << 18;
    localparam OPS = 4096;
    localparam ENTRIES = 256;
    localparam RING = 4096;

    localparam OP_END = 0, OP_WRITE = 1, OP_READ = 2, OP_RAW = 3, OP_SYNC = 4, OP_TRIG = 5,
               OP_WAIT_SHOT = 6, OP_RACE = 7, OP_WAIT_NS = 8, OP_TRIAL = 9,
               OP_CHECK_IDLE = 10, OP_MARK = 11, OP_STORM = 12, OP_BIST = 13,
               OP_WRITE_AT = 14, OP_RESET = 15;
    localparam TRIG_SHOT = 0, TRIG_REFUSED = 1, TRIG_SILENT = 2, TRIG_TRIAL = 3;
    localparam FLAG_ORIGIN = 1, FLAG_CAPACITY = 2, FLAG_POWER_UP = 4, FLAG_POWER = 8, FLAG_STALE = 16,
               FLAG_STALE_LAST = 32;

    localparam TLR = 0, RTI = 1, SELDR = 2, CAPDR = 3, SHDR = 4, EX1DR = 5, PAUDR = 6,
               EX2DR = 7, UPDDR = 8, SELIR = 9, CAPIR = 10, SHIR = 11, EX1IR = 12, PAUIR = 13,
               EX2IR = 14, UPDIR = 15;

    localparam [3:0] IR_EXTEST = 4'b0000, IR_IDCODE = 4'b0001, IR_SAMPLE = 4'b0010,
                     IR_SCAN = 4'b0100, IR_MBIST = 4'b0101, IR_MBIST_STATUS = 4'b0110,
                     IR_BYPASS = 4'b1111;
    localparam [31:0] IDCODE = 32'h2A3B1001;
    localparam [63:0] ALL_BITS = 64'hFFFF_FFFF_FFFF_FFFF;

    // Pads
    reg         clk = 1'b0;
    reg         rst_n = 1'b1;
    reg         trig = 1'b0;
    reg         adc_clk = 1'b0;
    reg         adc_frame = 1'b0;
    reg  [31:0] adc_d = 32'd0;
    reg         host_clk = 1'b0;
    reg         host_valid = 1'b0;
    reg  [3:0]  host_d = 4'd0;
    reg         tck = 1'b0;
    reg         tms = 1'b1;
    reg         tdi = 1'b1;
    reg         trst_n = 1'b1;
    wire        tdo;
    wire [15:0] fire;
    wire        out_clk;
    wire        out_valid;
    wire [7:0]  out_d;

    // Weak probe to tell a floating tdo from a driven one
    reg tdo_probe = 1'b0;
    assign (weak0, weak1) tdo = tdo_probe;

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

    // Run settings
    string     test_name = "";
    string     case_root = "tests/cases";
    string     folder = "";
    real       period_ns = 8.474;
    reg [31:0] param [0:15];
    reg [159:0] adc_samples [0:RING-1];
    reg [207:0] steps [0:OPS-1];
    reg [423:0] shot_table [0:ENTRIES-1];
    reg [29:0]  expected_words [0:EXP_WORDS-1];

    reg        setup_done = 1'b0;
    real       adc_half_ns = 10.0;
    real       adc_delay_ns = 2.0;
    real       adc_offset_ns = 3.0;
    real       host_offset_ns = 11.0;
    real       host_delay_ns = 6.0;
    real       clk_offset_ns = 1.0;
    integer    data_period = 16;
    integer    latency_max_ns = 0;
    integer    run_flags = 0;
    integer    adc_first = -1;
    integer    sample_base = 0;

    reg        failed = 1'b0;
    reg        trace = 1'b0;
    reg        diagnose = 1'b0;
    reg [15:0] received [0:8191];

    task automatic fail(input string why);
        begin
            if (!failed) begin
                failed = 1'b1;
                $display("BENCH FAIL %s (at %0.3f ns)", why, $realtime);
            end
            $finish;
            #1.0;
        end
    endtask

    function automatic real param_ns(input integer index);
        param_ns = param[index] / 1000.0;
    endfunction

    // Core clock
    initial begin
        wait (setup_done);
        #(clk_offset_ns);
        forever begin
            clk = 1'b1;
            #(period_ns / 2.0);
            clk = 1'b0;
            #(period_ns / 2.0);
        end
    end

    // ADC link
    integer adc_edges = 0;
    integer adc_done = 0;
    reg     adc_drive_on = 1'b1;
    real    sample_end [0:RING-1];
    reg     sample_late [0:RING-1];

    function automatic real sample_end_ns(input integer sample);
        sample_end_ns = adc_offset_ns + (adc_first + 5.0 * sample + 4.0) * adc_half_ns;
    endfunction

    task automatic adc_pins(input integer edge_index);
        integer relative, sample, pair, channel;
        reg [159:0] word;
        begin
            if (adc_first >= 0 && edge_index >= adc_first) begin
                relative = edge_index - adc_first;
                sample = relative / 5;
                pair = relative % 5;
                word = adc_samples[sample % data_period];
                adc_frame = (pair == 0);
                for (channel = 0; channel < 16; channel = channel + 1) begin
                    adc_d[2 * channel + 1] = word[10 * channel + 9 - 2 * pair];
                    adc_d[2 * channel] = word[10 * channel + 8 - 2 * pair];
                end
            end else begin
                adc_frame = 1'b0;
                adc_d = 32'd0;
            end
        end
    endtask

    initial begin : adc_clock
        integer edge_index, relative;
        wait (setup_done);
        #(adc_offset_ns);
        forever begin
            adc_clk = ~adc_clk;
            edge_index = adc_edges;
            adc_edges = adc_edges + 1;
            if (adc_first >= 0 && edge_index >= adc_first) begin
                relative = edge_index - adc_first;
                if (relative % 5 == 4) begin
                    sample_end[(relative / 5) % RING] = $realtime;
                    sample_late[(relative / 5) % RING] = ~adc_clk;
                    adc_done = relative / 5 + 1;
                end
            end
            #(adc_delay_ns);
            if (adc_drive_on) adc_pins(edge_index + 1);
            #(adc_half_ns - adc_delay_ns);
        end
    end

    // Host link
    reg [95:0] queue_bits [0:255];
    integer    queue_nibbles [0:255];
    integer    queue_edge [0:255];
    integer    queue_head = 0;
    integer    queue_tail = 0;
    integer    host_edges = 0;
    integer    host_left = 0;
    integer    host_sent = 0;
    integer    host_packets = 0;
    reg [95:0] host_shift = 96'd0;
    integer    host_last_start = -100;
    integer    host_spacing = 20;
    integer    host_last_end = -100;
    reg        host_drive_on = 1'b1;
    integer    bad_sent = 0;
    integer    host_ready_edge = 0;

    function automatic real host_edge_ns(input integer edge_index);
        host_edge_ns = host_offset_ns + 40.0 * edge_index;
    endfunction

    task automatic host_push(input [95:0] bits, input integer nibbles, input integer at_edge);
        begin
            if (queue_tail - queue_head >= 256) fail("host packet queue overflow in the bench");
            queue_bits[queue_tail % 256] = bits;
            queue_nibbles[queue_tail % 256] = nibbles;
            queue_edge[queue_tail % 256] = at_edge;
            queue_tail = queue_tail + 1;
        end
    endtask

    task automatic host_step;
        integer taking;
        begin
            taking = host_edges;
            if (!rst_n) begin
                host_left = 0;
                host_last_start = -100;
                host_last_end = -100;
                host_valid = 1'b0;
                host_d = 4'd0;
            end else if (host_left > 0) begin
                host_valid = 1'b1;
                host_d = host_shift[4 * host_left - 1 -: 4];
                host_left = host_left - 1;
                host_sent = host_sent + 1;
                if (host_left == 0) host_last_end = taking;
            end else if (queue_tail != queue_head && taking - host_last_start >= host_spacing && taking >= host_ready_edge
                         && taking >= host_last_end + 2 && taking >= queue_edge[queue_head % 256]) begin
                if (queue_edge[queue_head % 256] > 0 && taking != queue_edge[queue_head % 256])
                    fail($sformatf("bench could not start a packet at host edge %0d", queue_edge[queue_head % 256]));
                host_shift = queue_bits[queue_head % 256];
                host_left = queue_nibbles[queue_head % 256];
                queue_head = queue_head + 1;
                host_last_start = taking;
                host_packets = host_packets + 1;
                host_sent = 1;
                if (trace) $display("trace: packet %0d at host edge %0d, %0d nibbles, %h", host_packets,
                                    taking, host_left, host_shift);
                host_valid = 1'b1;
                host_d = host_shift[4 * host_left - 1 -: 4];
                host_left = host_left - 1;
                if (host_left == 0) host_last_end = taking;
            end else begin
                host_valid = 1'b0;
                host_d = 4'd0;
            end
        end
    endtask

    initial begin : host_clock
        wait (setup_done);
        #(host_offset_ns);
        forever begin
            host_clk = 1'b1;
            host_edges = host_edges + 1;
            #(host_delay_ns);
            if (host_drive_on) host_step;
            #(20.0 - host_delay_ns);
            host_clk = 1'b0;
            #20.0;
        end
    end

    // The host domain takes nibbles from the third host_clk edge after rst_n rises
    always @(posedge rst_n) begin : host_release
        integer edge_index;
        edge_index = host_edges;
        while (host_edge_ns(edge_index) <= $realtime) edge_index = edge_index + 1;
        host_ready_edge = edge_index + 2;
    end

    function automatic bit host_busy();
        host_busy = (queue_tail != queue_head) || (host_left > 0);
    endfunction

    // Readback expectations
    reg [11:0] expected_address [0:255];
    reg [63:0] expected_data [0:255];
    reg [63:0] expected_mask [0:255];
    reg [63:0] expected_other [0:255];
    reg        expected_has_other [0:255];
    reg        expected_status [0:255];
    integer    expected_head = 0;
    integer    expected_tail = 0;

    task automatic host_write(input [11:0] address, input [63:0] data);
        begin
            host_push({16'h0, 4'h1, address, data}, 20, 0);
        end
    endtask

    task automatic host_read(input [11:0] address, input [63:0] data, input [63:0] mask,
                             input status, input has_alt, input [63:0] alt, input integer at_edge);
        begin
            if (expected_tail - expected_head >= 256) fail("readback expectation queue overflow in the bench");
            expected_address[expected_tail % 256] = address;
            expected_data[expected_tail % 256] = data;
            expected_mask[expected_tail % 256] = mask;
            expected_other[expected_tail % 256] = alt;
            expected_has_other[expected_tail % 256] = has_alt;
            expected_status[expected_tail % 256] = status;
            expected_tail = expected_tail + 1;
            host_push({80'h0, 4'h2, address}, 4, at_edge);
        end
    endtask

    // Trigger pulse, as short as trig may be
    task automatic pulse_trig;
        begin
            trig = 1'b1;
            #20.0;
            trig = 1'b0;
        end
    endtask

    // Output link receiver
    realtime out_change = -100.0;
    realtime out_rise = -100.0;
    realtime out_fall = -100.0;
    realtime rst_rise = 0.0;
    reg      receiver_on = 1'b0;
    reg [7:0] rise_byte = 8'd0;
    reg       rise_valid = 1'b0;

    always @(out_d or out_valid) out_change = $realtime;

    function automatic bit receiver_timing_on();
        receiver_timing_on = receiver_on && rst_n && ($realtime - rst_rise > 200.0);
    endfunction

    always @(posedge out_clk) begin
        if (receiver_timing_on()) begin
            if ($realtime - out_change < 3.0)
                fail($sformatf("out_d/out_valid changed %0.3f ns before the rising edge of out_clk",
                               $realtime - out_change));
            if (out_rise > rst_rise + 100.0 && out_fall > out_rise
                && ($realtime - out_rise > 3.0 * period_ns + 0.002 || $realtime - out_rise < 3.0 * period_ns - 0.002))
                fail($sformatf("out_clk period %0.3f ns, expected three core periods", $realtime - out_rise));
            if (out_fall > out_rise && ($realtime - out_fall > 1.5 * period_ns + 0.002
                                        || $realtime - out_fall < 1.5 * period_ns - 0.002))
                fail($sformatf("out_clk low for %0.3f ns, expected 1.5 core periods", $realtime - out_fall));
        end
        out_rise = $realtime;
        rise_byte = out_d;
        rise_valid = out_valid;
    end

    always @(negedge out_clk) begin
        if (receiver_timing_on()) begin
            if ($realtime - out_change < 3.0)
                fail($sformatf("out_d/out_valid changed %0.3f ns before the falling edge of out_clk",
                               $realtime - out_change));
            if ($realtime - out_rise > 1.5 * period_ns + 0.002 || $realtime - out_rise < 1.5 * period_ns - 0.002)
                fail($sformatf("out_clk high for %0.3f ns, expected 1.5 core periods", $realtime - out_rise));
        end
        out_fall = $realtime;
        if (receiver_on && rst_n) process_word({rise_byte, out_d}, rise_valid, out_valid);
    end

    always @(posedge out_clk) begin : hold_after_rise
        realtime edge_time;
        edge_time = $realtime;
        #3.0;
        if (receiver_timing_on() && out_change >= edge_time)
            fail("out_d/out_valid changed within 3.0 ns after the rising edge of out_clk");
    end

    always @(negedge out_clk) begin : hold_after_fall
        realtime edge_time;
        edge_time = $realtime;
        #3.0;
        if (receiver_timing_on() && out_change >= edge_time)
            fail("out_d/out_valid changed within 3.0 ns after the falling edge of out_clk");
    end

    // Firing pads
    reg      fire_armed = 1'b0;
    reg      fire_due = 1'b0;
    realtime fire_end_time = 0.0;
    reg      fire_check_on = 1'b0;
    realtime fire_trig_time = 0.0;
    reg [255:0] fire_tx = 256'd0;
    reg [15:0] fire_prev = 16'd0;
    integer  fire_rises [0:15];
    realtime fire_rise [0:15];
    realtime fire_fall [0:15];
    real     fire_worst = -100.0;
    integer  element;

    initial for (element = 0; element < 16; element = element + 1) begin
        fire_rises[element] = 0;
        fire_rise[element] = 0.0;
        fire_fall[element] = 0.0;
    end

    always @(fire) begin : fire_watch
        integer e;
        for (e = 0; e < 16; e = e + 1) begin
            if (fire_check_on && fire[e] !== fire_prev[e]) begin
                if (fire[e] === 1'b1) begin
                    if (!fire_armed) fail($sformatf("fire[%0d] rose with no shot", e));
                    fire_rises[e] = fire_rises[e] + 1;
                    if (fire_rises[e] == 1) fire_rise[e] = $realtime;
                end else if (fire[e] === 1'b0) begin
                    fire_fall[e] = $realtime;
                end else begin
                    fail($sformatf("fire[%0d] unknown", e));
                end
            end
        end
        fire_prev = fire;
    end

    task automatic fire_arm(input integer index, input realtime when);
        integer e, last_cycle;
        begin
            fire_tx = shot_table[index][255:0];
            fire_trig_time = when;
            last_cycle = 0;
            for (e = 0; e < 16; e = e + 1) begin
                fire_rises[e] = 0;
                if (fire_tx[16 * e + 10 +: 6] != 0 && fire_tx[16 * e +: 10] + fire_tx[16 * e + 10 +: 6] > last_cycle)
                    last_cycle = fire_tx[16 * e +: 10] + fire_tx[16 * e + 10 +: 6];
            end
            fire_end_time = when + (last_cycle + 8) * period_ns;
            fire_armed = 1'b1;
        end
    endtask

    // Check the pulses of a shot once its firing must have ended
    always @(posedge clk) begin
        if (fire_due && $realtime >= fire_end_time) begin
            fire_due = 1'b0;
            fire_verify;
        end
    end

    task automatic fire_verify;
        integer e, delay, width, reference;
        real skew, first_skew, latency;
        begin
            reference = -1;
            first_skew = 0.0;
            for (e = 0; e < 16; e = e + 1) begin
                delay = fire_tx[16 * e +: 10];
                width = fire_tx[16 * e + 10 +: 6];
                if (diagnose)
                    $display("diagnose: fire[%0d] delay %0d width %0d: %0d pulses, rise %0.2f cycles, width %0.2f cycles",
                             e, delay, width, fire_rises[e], (fire_rise[e] - fire_trig_time) / period_ns,
                             (fire_fall[e] - fire_rise[e]) / period_ns);
                if (width == 0) begin
                    if (fire_rises[e] != 0) fail($sformatf("fire[%0d] pulsed with tx_width 0", e));
                end else begin
                    if (fire_rises[e] != 1)
                        fail($sformatf("fire[%0d] gave %0d pulses in a shot", e, fire_rises[e]));
                    if (fire[e] !== 1'b0 || fire_fall[e] < fire_rise[e])
                        fail($sformatf("fire[%0d] still high at the end of the shot", e));
                    if (fire_fall[e] - fire_rise[e] > width * period_ns + 0.01
                        || fire_fall[e] - fire_rise[e] < width * period_ns - 0.01)
                        fail($sformatf("fire[%0d] pulse %0.3f ns, expected %0d cycles", e,
                                       fire_fall[e] - fire_rise[e], width));
                    latency = (fire_rise[e] - fire_trig_time) / period_ns - delay;
                    if (latency < 0.0 || latency > 7.0)
                        fail($sformatf("fire[%0d] rose %0.2f cycles after tx_delay %0d", e, latency, delay));
                    if (latency > fire_worst) fire_worst = latency;
                    skew = fire_rise[e] - delay * period_ns;
                    if (reference < 0) begin
                        reference = e;
                        first_skew = skew;
                    end else if (skew - first_skew > 1.0 || first_skew - skew > 1.0) begin
                        fail($sformatf("fire[%0d] and fire[%0d] differ by %0.3f ns beyond their delays",
                                       e, reference, skew - first_skew));
                    end
                end
            end
            fire_armed = 1'b0;
        end
    endtask

    // Stream decoder state
    integer  pending_entry = -1;
    reg      pending_trial = 1'b0;
    realtime pending_time = 0.0;
    integer  pending_sample = 0;
    integer  pending_true = 0;
    realtime pending_true_end = 0.0;
    reg      pending_late = 1'b0;
    integer  decode_state = 0;
    integer  shot_entry = 0;
    integer  shot_index = 0;
    integer  shot_length = 0;
    integer  shot_base = 0;
    integer  shot_other = -1;
    integer  shot_origin = 0;
    integer  shot_phase = 0;
    integer  shot_law = 0;
    realtime shot_time = 0.0;
    integer  shot_sample = 0;
    integer  shot_true = 0;
    realtime shot_true_end = 0.0;
    reg      shot_late = 1'b0;
    reg      shot_bad_main = 1'b0;
    reg      shot_bad_other = 1'b0;
    integer  readback_left = 0;
    reg      overflow_allowed = 1'b0;
    reg [15:0] shot_word = 16'd0;
    integer  shot_skipped = 0;
    integer  shot_overflows = 0;
    integer  overflow_words = 0;
    integer  lost_words = 0;
    integer  lost_since_refused = 0;
    integer  refused_gap = 0;
    integer  refused_step = 0;
    integer  shot_lost_start = 0;
    integer  shot_gap_start = 0;
    integer  samples_lost = 0;
    integer  readback_split = 0;
    reg [63:0] readback_data = 64'd0;
    reg [11:0] readback_addr = 12'd0;
    reg [63:0] readback_expect = 64'd0;
    reg [63:0] readback_mask = 64'd0;
    reg [63:0] readback_other = 64'd0;
    reg        readback_has_other = 1'b0;
    string     readback_note = "";

    // Tagged words that came right before a readback header or right after its fourth data word
    // stream_last holds the kind of the last tagged word with only output samples after it, or
    // 0 after an idle word; 4 marks the end of a readback.
    integer  stream_last = 0;
    integer  meet_refused = 0;
    integer  meet_shot = 0;
    integer  meet_end = 0;
    integer  meet_overflow = 0;
    integer  meet_shot_sample = 0;
    integer  readbacks_checked = 0;
    integer  readbacks_lost = 0;
    integer  shot_readbacks_lost_start = 0;
    integer  law_checks = 0;
    integer  write_resets = 0;
    integer  race_low = 0;
    integer  race_high = 0;
    integer  shots_seen = 0;
    integer  shots_done = 0;
    integer  refused_seen = 0;
    integer  refused_expected = 0;
    integer  trial_outcome = 0;
    integer  trial_law_version = -1;
    integer  chip_zero = 0;
    reg      derive_zero = 1'b0;
    real     origin_sum = 0.0;
    integer  origin_count = 0;
    real     origin_diff [0:255];
    reg      origin_late [0:255];
    realtime first_sample_time = 0.0;
    realtime first_trigger_time = -1.0;
    realtime last_trigger_time = 0.0;
    realtime last_shot_end_time = 0.0;
    realtime last_sample_time = 0.0;
    real     latency_worst = 0.0;

    // Output samples numbered across overflow words
    // Where only output samples can be lost, an overflow word inside a record moves the sample
    // index on by its count, so that a sample written between a dropped word and its count
    // reaches the model check with the wrong index.
    reg      numbered_overflow = 1'b0;
    reg      flood_ran = 1'b0;
    integer  numbered_overflows = 0;
    integer  numbered_lost = 0;

    // Expected STATUS.stale: 0, 1, or 2 where the read times leave it open
    // A readback within STALE_GUARD output samples of the first stale read of its shot is not
    // judged, because its place in the stream does not fix the cycle that took the register.
    localparam STALE_GUARD = 8;
    integer  shot_stale_first = -1;
    integer  shot_unsure_first = -1;
    integer  stale_after = 0;
    integer  readback_stale = 2;
    reg      last_only_due = 1'b0;
    integer  stale_set_checks = 0;
    integer  stale_clear_checks = 0;
    integer  stale_unchecked = 0;
    integer  last_only_shots = 0;
    integer  last_only_checked = 0;

    function automatic integer entry_field(input integer index, input integer low, input integer width);
        reg [423:0] word;
        begin
            word = shot_table[index];
            entry_field = (word >> low) & ((64'd1 << width) - 1);
        end
    endfunction

    function automatic integer entry_rel(input integer index);
        reg [31:0] raw;
        begin
            raw = shot_table[index][287:256];
            entry_rel = $signed(raw);
        end
    endfunction

    // Find the first stale and the first possibly stale output sample of the record
    task automatic stale_scan;
        integer j;
        reg [29:0] word;
        begin
            shot_stale_first = -1;
            shot_unsure_first = -1;
            for (j = shot_length - 1; j >= 0; j = j - 1) begin
                word = expected_words[shot_base + j];
                if (word[28]) shot_stale_first = j;
                if (word[29]) shot_unsure_first = j;
            end
        end
    endtask

    function automatic integer stale_expected();
        integer first;
        begin
            first = shot_stale_first;
            if (shot_unsure_first >= 0 && (first < 0 || shot_unsure_first < first)) first = shot_unsure_first;
            if (decode_state == 0)
                stale_expected = (pending_entry >= 0) ? 2 : stale_after;
            else if (decode_state == 1)
                stale_expected = 2;
            else if (shot_stale_first >= 0 && shot_stale_first + STALE_GUARD <= shot_index)
                stale_expected = 1;
            else if (first < 0 || first >= shot_index + STALE_GUARD)
                stale_expected = 0;
            else
                stale_expected = 2;
        end
    endfunction

    // Take the expected readback at its header
    // Only an output FIFO overflow may drop a readback, and then every word of it.
    task automatic readback_open(input [11:0] address);
        reg [63:0] expect_data, mask;
        integer slot, search, skipped;
        begin
            if (expected_head == expected_tail)
                fail($sformatf("readback of 0x%03h that the bench did not request", address));
            if (address !== expected_address[expected_head % 256] && overflow_allowed) begin
                search = expected_head + 1;
                while (search < expected_tail && expected_address[search % 256] !== address) search = search + 1;
                if (search < expected_tail) begin
                    skipped = search - expected_head;
                    readbacks_lost = readbacks_lost + skipped;
                    expected_head = search;
                    $display("bench: %0d readbacks lost to the overflow before the one of 0x%03h", skipped, address);
                end
            end
            slot = expected_head % 256;
            if (address !== expected_address[slot])
                fail($sformatf("readback address 0x%03h, expected 0x%03h", address, expected_address[slot]));
            expected_head = expected_head + 1;
            expect_data = expected_data[slot];
            mask = expected_mask[slot];
            if (expected_status[slot]) begin
                expect_data[7:0] = shots_seen[7:0];
                expect_data[15:8] = refused_seen[7:0];
                expect_data[23:16] = bad_sent[7:0];
                mask[23:0] = 24'hFFFFFF;

                // Take STATUS.stale from the records where the case leaves it to them
                if (mask[26] && readback_stale != 2 && readback_stale != expect_data[26])
                    fail($sformatf("case expects STATUS.stale %0d where the shot records give %0d",
                                   expect_data[26], readback_stale));
                if (!mask[26] && readback_stale != 2) begin
                    expect_data[26] = readback_stale[0];
                    mask[26] = 1'b1;
                end
                if (!mask[26]) stale_unchecked = stale_unchecked + 1;
                else if (expect_data[26]) stale_set_checks = stale_set_checks + 1;
                else stale_clear_checks = stale_clear_checks + 1;
                if (mask[26] && expect_data[26] && last_only_due) begin
                    last_only_checked = last_only_checked + 1;
                    last_only_due = 1'b0;
                end
            end
            readback_addr = address;
            readback_expect = expect_data;
            readback_mask = mask;
            readback_other = expected_other[slot];
            readback_has_other = expected_has_other[slot];
            readback_left = 4;
        end
    endtask

    function automatic string kind_name(input integer kind);
        case (kind)
            1: kind_name = "shot word";
            2: kind_name = "shot-end word";
            3: kind_name = "refused word";
            4: kind_name = "readback header";
            5: kind_name = "overflow word";
            6: kind_name = "shot sample word";
            default: kind_name = "tagged word of unknown kind";
        endcase
    endfunction

    // Name a tagged word that took the place of a readback data word
    function automatic string intruder_name(input [15:0] word);
        integer step;
        begin
            step = (word[7:0] - refused_seen[7:0]) & 8'hFF;
            intruder_name = "";
            case (word[15:12])
                4'd1: if (pending_entry >= 0 && decode_state == 0) intruder_name = "shot word";
                4'd2: if (decode_state == 2 && word[11:0] == shot_length % 4096) intruder_name = "shot-end word";
                4'd3: if (word[11:8] == 4'd0 && step >= 1 && step <= 1 + lost_since_refused) intruder_name = "refused word";
                4'd4: if (expected_head != expected_tail) intruder_name = "readback header";
                4'd5: if (overflow_allowed && word[11:0] != 12'd0) intruder_name = "overflow word";
                4'd6: if (pending_entry >= 0 || decode_state == 1) intruder_name = "shot sample word";
                default: ;
            endcase
        end
    endfunction

    // Check each data word as it comes, so that a tagged word in its place is caught there
    task automatic readback_word(input [15:0] word);
        integer index;
        reg [15:0] expect_word, mask, other;
        string name;
        begin
            index = 4 - readback_left;
            expect_word = readback_expect[63 - 16 * index -: 16];
            mask = readback_mask[63 - 16 * index -: 16];
            other = readback_other[63 - 16 * index -: 16];
            if ((word & mask) !== (expect_word & mask) && !(readback_has_other && (word & mask) === (other & mask))) begin
                name = intruder_name(word);
                if (name != "")
                    fail($sformatf("%s %04h inside the readback of 0x%03h, in place of data word %0d of 4 (only output samples may come between a readback header and its fourth data word)",
                                   name, word, readback_addr, index + 1));
                fail($sformatf("readback of 0x%03h data word %0d is %04h, expected %04h (mask %04h)%s",
                               readback_addr, index + 1, word, expect_word, mask, readback_note));
            end
            readback_data = {readback_data[47:0], word};
            readback_left = readback_left - 1;
            if (readback_left == 0) begin
                readback_check;
                stream_last = 4;
            end
        end
    endtask

    task automatic readback_check;
        begin
            if ((readback_data & readback_mask) !== (readback_expect & readback_mask)
                && !(readback_has_other && (readback_data & readback_mask) === (readback_other & readback_mask)))
                fail($sformatf("readback of 0x%03h gave %016h, expected %016h (mask %016h)%s",
                               readback_addr, readback_data, readback_expect, readback_mask, readback_note));
            readbacks_checked = readbacks_checked + 1;
        end
    endtask

    // Count a tagged word that came right next to a readback
    task automatic readback_meet(input integer kind);
        begin
            case (kind)
                1, 6: meet_shot = meet_shot + 1;
                2: meet_end = meet_end + 1;
                3: meet_refused = meet_refused + 1;
                5: meet_overflow = meet_overflow + 1;
                default: ;
            endcase
        end
    endtask

    task automatic shot_start_origin(input [11:0] sample_word, input integer phase);
        integer low, count, origin, index, estimate, full;
        real truth, diff;
        begin
            if (derive_zero) begin
                // Number the samples after rst_n from the trigger time and the chip's origin offset,
                // which only a shot before the reset can have measured
                if (origin_count == 0)
                    fail("bench cannot number the samples after rst_n: no earlier shot gave the chip's origin offset");
                truth = 16.0 * shot_true + 16.0 * (shot_time - shot_true_end) / (5.0 * adc_half_ns);
                full = sample_word;
                diff = truth + origin_sum / origin_count - (16.0 * full + phase);
                chip_zero = $rtoi($floor(diff / 16.0 + 0.5));
                if (diff - 16.0 * chip_zero > 4.0 || diff - 16.0 * chip_zero < -4.0)
                    fail($sformatf("sample number %0d after reset does not fit the trigger time (%0.2f steps off)",
                                   full, diff - 16.0 * chip_zero));
                derive_zero = 1'b0;
            end
            estimate = shot_sample - chip_zero;
            full = estimate - ((estimate - sample_word) % 4096 + 4096 + 2048) % 4096 + 2048;
            origin = 16 * (full + chip_zero) + phase;
            low = 16 * shot_sample + entry_rel(shot_entry);
            count = entry_field(shot_entry, 352, 16);
            index = origin - low;
            if (index < 0 || index >= count)
                fail($sformatf("shot origin %0d (s %0d, phase %0d) outside the generated window %0d..%0d",
                               origin, full, phase, low, low + count - 1));
            shot_origin = origin;
            shot_base = entry_field(shot_entry, 288, 32) + index * shot_length;
            stale_scan;
            shot_other = shot_table[shot_entry][351:320] == 32'hFFFFFFFF ? -1
                      : entry_field(shot_entry, 320, 32) + index * shot_length;
            truth = 16.0 * shot_true + 16.0 * (shot_time - shot_true_end) / (5.0 * adc_half_ns);
            diff = origin - truth;
            if (origin_count < 256) begin
                origin_diff[origin_count] = diff;
                origin_late[origin_count] = shot_late;
            end
            if (diagnose)
                $display("diagnose: trigger %0.3f ns, true origin %0.2f (sample %0d %s), reported %0d (s %0d, phase %0d), offset %0.2f",
                         shot_time, truth, shot_true, shot_late ? "ended falling" : "ended rising", origin, full,
                         phase, diff);
            origin_sum = origin_sum + diff;
            origin_count = origin_count + 1;
        end
    endtask

    task automatic sample_check(input [15:0] value);
        reg [29:0] main_word, alt_word;
        integer need;
        real need_end, latency;
        begin
            if (shot_index >= shot_length)
                fail($sformatf("shot sends more than %0d output samples", shot_length));
            main_word = expected_words[shot_base + shot_index];
            if (main_word === {30{1'b1}}) fail("exp.hex missing or incomplete");
            need = shot_origin / 16 + shot_index + $signed({1'b0, main_word[27:16]}) - 2048;
            need_end = sample_end_ns(need);
            latency = $realtime - need_end;
            if (latency <= 0.0)
                fail($sformatf("output sample %0d came out before its newest input sample %0d", shot_index, need));
            if (latency_max_ns > 0 && latency > latency_max_ns)
                fail($sformatf("output sample %0d came out %0.1f ns after its input sample %0d",
                               shot_index, latency, need));
            if (latency > latency_worst) latency_worst = latency;
            if (shot_index == 0) first_sample_time = $realtime;
            last_sample_time = $realtime;
            received[shot_index] = value;
            if (!diagnose && value !== main_word[15:0]) begin
                if (shot_other < 0 && shot_overflows > 0)
                    fail($sformatf("shot %0d (law %0d, origin %0d) output sample %0d is %0d, model %0d; its index takes in the %0d output samples that %0d overflow words before it in the record reported lost",
                                   shots_seen, shot_law, shot_origin, shot_index, $signed(value),
                                   $signed(main_word[15:0]), shot_skipped, shot_overflows));
                if (shot_other < 0)
                    fail($sformatf("shot %0d (law %0d, origin %0d) output sample %0d is %0d, model %0d",
                                   shots_seen, shot_law, shot_origin, shot_index, $signed(value),
                                   $signed(main_word[15:0])));
                shot_bad_main = 1'b1;
            end
            if (shot_other >= 0 && !diagnose) begin
                alt_word = expected_words[shot_other + shot_index];
                if (value !== alt_word[15:0]) begin
                    shot_bad_other = 1'b1;
                end
                if (shot_bad_main && shot_bad_other)
                    fail($sformatf("shot %0d output sample %0d is %0d; it matches neither law version (%0d, %0d)",
                                   shots_seen, shot_index, $signed(value), $signed(main_word[15:0]),
                                   $signed(alt_word[15:0])));
            end
            shot_index = shot_index + 1;
        end
    endtask

    // Search the window for the origin that fits the samples received
    task automatic diagnose_shot;
        integer main_hits, other_hits;
        begin
            diagnose_set(entry_field(shot_entry, 288, 32), "model", main_hits);
            other_hits = 0;
            if (shot_other >= 0) diagnose_set(entry_field(shot_entry, 320, 32), "other law version", other_hits);
            if (main_hits != shot_length && other_hits != shot_length)
                fail($sformatf("shot %0d differs from the model in %0d of %0d samples", shots_seen,
                               shot_length - main_hits, shot_length));
            shot_bad_main = (main_hits != shot_length);
        end
    endtask

    task automatic diagnose_set(input integer set_base, input string name, output integer reported_hits);
        integer index, count, best, best_count, hits, j, low, base;
        reg [29:0] word;
        begin
            low = 16 * shot_sample + entry_rel(shot_entry);
            count = entry_field(shot_entry, 352, 16);
            best = -1;
            best_count = -1;
            reported_hits = 0;
            for (index = 0; index < count; index = index + 1) begin
                base = set_base + index * shot_length;
                hits = 0;
                for (j = 0; j < shot_length; j = j + 1) begin
                    word = expected_words[base + j];
                    if (word[15:0] === received[j]) hits = hits + 1;
                end
                if (hits > best_count) begin
                    best_count = hits;
                    best = index;
                end
                if (low + index == shot_origin) reported_hits = hits;
            end
            $display("diagnose: shot %0d reported origin %0d matches %s in %0d of %0d samples; best origin %0d (%0d)",
                     shots_seen, shot_origin, name, reported_hits, shot_length, low + best, best_count);
            base = set_base + (shot_origin - low) * shot_length;
            for (j = 0; j < 12; j = j + 1) begin
                word = expected_words[base + j];
                $display("diagnose:   sample %0d chip %0d model %0d (best origin %0d)", j, $signed(received[j]),
                         $signed(word[15:0]), $signed(expected_words[set_base + best * shot_length + j][15:0]));
            end
            if (trace) for (j = 0; j < shot_length; j = j + 1) $display("record: %0d %0d", j, $signed(received[j]));
        end
    endtask

    task automatic process_word(input [15:0] word, input valid_rise, input valid_fall);
        integer kind;
        begin
            if (trace && valid_rise) $display("trace: %s word %04h at %0.1f", valid_fall ? "sample" : "tagged", word, $realtime);
            if ((^{word, valid_rise, valid_fall}) === 1'bx)
                fail($sformatf("unknown value on out_d/out_valid (%h, %b%b)", word, valid_rise, valid_fall));
            kind = word[15:12];
            if (!valid_rise && valid_fall)
                fail("out_valid low at the rising edge and high at the falling edge");
            else if (!valid_rise) begin
                if (word != 16'd0) fail($sformatf("idle word with out_d not 0 (%04h)", word));
                stream_last = 0;
            end else if (readback_left > 0 && !valid_fall) begin
                readback_word(word);
            end else if (valid_fall) begin
                if (readback_left > 0) readback_split = readback_split + 1;
                if (decode_state == 1)
                    fail($sformatf("output sample %04h between the shot word %04h and its shot sample word",
                                   word, shot_word));
                if (decode_state != 2) fail("output sample outside a shot record");
                sample_check(word);
            end else begin
                if (decode_state == 1 && kind != 6)
                    fail($sformatf("%s %04h between the shot word %04h and its shot sample word (the shot sample word must follow the shot word)",
                                   kind_name(kind), word, shot_word));
                if (kind != 4 && stream_last == 4) readback_meet(kind);
                if (kind == 4 && stream_last != 4) readback_meet(stream_last);
                if (kind == 4 && stream_last == 6) meet_shot_sample = meet_shot_sample + 1;
                stream_last = kind;
                case (kind)
                    1: begin
                        if (decode_state != 0) fail("shot word inside a shot");
                        if (pending_entry < 0) fail("shot word without an accepted trigger");
                        shot_entry = pending_entry;
                        shot_time = pending_time;
                        shot_sample = pending_sample;
                        shot_true = pending_true;
                        shot_true_end = pending_true_end;
                        shot_late = pending_late;
                        pending_entry = -1;
                        pending_trial = 1'b0;
                        shot_law = word[11:7];
                        law_checks = law_checks + 1;
                        shot_length = entry_field(shot_entry, 368, 16);
                        shot_index = 0;
                        shot_word = word;
                        shot_skipped = 0;
                        shot_overflows = 0;
                        shot_bad_main = 1'b0;
                        shot_bad_other = 1'b0;
                        if (shot_law != entry_field(shot_entry, 384, 8)
                            && !(shot_table[shot_entry][351:320] != 32'hFFFFFFFF
                                 && shot_law == entry_field(shot_entry, 416, 8)))
                            fail($sformatf("shot plays law %0d, expected %0d", shot_law,
                                           entry_field(shot_entry, 384, 8)));
                        shot_lost_start = lost_words;
                        shot_readbacks_lost_start = readbacks_lost;
                        shot_gap_start = refused_gap;
                        shots_seen = shots_seen + 1;
                        decode_state = 1;
                        shot_phase = word[6:0];
                    end
                    6: begin
                        if (decode_state != 1) fail("shot sample word not right after a shot word");
                        shot_start_origin(word[11:0], shot_phase);
                        decode_state = 2;
                    end
                    2: begin
                        if (decode_state == 1) fail("shot end word right after the shot word");
                        if (decode_state != 2) fail("shot end word outside a shot");

                        // Refused words of an overflow that no later refused word has counted
                        // come ahead of the shot-end word unless they were lost.
                        if (overflow_allowed && refused_seen < refused_expected) begin
                            refused_gap = refused_gap + refused_expected - refused_seen;
                            refused_seen = refused_expected;
                        end
                        samples_lost = (lost_words - shot_lost_start) - (refused_gap - shot_gap_start)
                                       - 5 * (readbacks_lost - shot_readbacks_lost_start);
                        if (shot_index - shot_skipped + samples_lost != shot_length)
                            fail($sformatf("shot ended after %0d output samples and %0d lost, expected %0d",
                                           shot_index - shot_skipped, samples_lost, shot_length));
                        if (word[11:0] != shot_length % 4096)
                            fail($sformatf("shot end word counts %0d, expected %0d", word[11:0], shot_length % 4096));
                        if (diagnose) diagnose_shot;
                        if (shot_other >= 0) begin
                            trial_law_version = shot_bad_main ? 1 : 0;
                            if (shot_law != entry_field(shot_entry, trial_law_version ? 416 : 384, 8))
                                fail($sformatf("shot word gives law %0d, but the record follows the other law version",
                                               shot_law));
                        end
                        if ($realtime >= fire_end_time) fire_verify;
                        else fire_due = 1'b1;
                        decode_state = 0;
                        shots_done = shots_done + 1;
                        last_shot_end_time = $realtime;
                        stale_after = (shot_stale_first >= 0) ? 1 : (shot_unsure_first >= 0) ? 2 : 0;
                        last_only_due = (shot_stale_first == shot_length - 1 && shot_unsure_first < 0);
                        if (last_only_due) last_only_shots = last_only_shots + 1;
                        if (run_flags & FLAG_STALE)
                            $display("stale: shot %0d origin %0d, first stale read in output sample %0d, first possible %0d, flag %s",
                                     shots_seen, shot_origin, shot_stale_first, shot_unsure_first,
                                     stale_after == 2 ? "open" : stale_after ? "set" : "clear");
                    end
                    3: begin
                        // Count the refused words lost to an overflow from the gap in the count
                        refused_step = (word[7:0] - refused_seen[7:0]) & 8'hFF;
                        if (lost_since_refused > 254)
                            fail("too many words lost to follow the refused count");
                        if (word[11:8] != 4'd0 || refused_step < 1 || refused_step > 1 + lost_since_refused)
                            fail($sformatf("refused word %04h, expected count %0d", word, refused_seen + 1));
                        refused_gap = refused_gap + refused_step - 1;
                        refused_seen = refused_seen + refused_step;
                        lost_since_refused = 0;
                        if (pending_trial && pending_entry >= 0) begin
                            pending_entry = -1;
                            pending_trial = 1'b0;
                            fire_armed = 1'b0;
                            trial_outcome = 2;
                            refused_expected = refused_expected + 1;
                        end
                        if (refused_seen > refused_expected) fail("trigger refused unexpectedly");
                    end
                    4: begin
                        readback_stale = stale_expected();
                        readback_open(word[11:0]);
                    end
                    5: begin
                        if (!overflow_allowed && !numbered_overflow)
                            fail($sformatf("output overflow word, %0d words lost", word[11:0]));
                        if (word[11:0] == 12'd0) fail("overflow word reports no lost words");
                        if (numbered_overflow) begin
                            if (decode_state != 2)
                                fail($sformatf("overflow word %04h outside a shot record, where only output samples can be lost",
                                               word));
                            shot_index = shot_index + word[11:0];
                            shot_skipped = shot_skipped + word[11:0];
                            shot_overflows = shot_overflows + 1;
                            numbered_overflows = numbered_overflows + 1;
                            numbered_lost = numbered_lost + word[11:0];
                        end
                        lost_words = lost_words + word[11:0];
                        lost_since_refused = lost_since_refused + word[11:0];
                        overflow_words = overflow_words + 1;
                    end
                    default: fail($sformatf("tagged word of unknown kind %04h", word));
                endcase
            end
        end
    endtask

    // Trigger at a sample's last edge plus an offset
    task automatic trigger_at(input integer kind, input integer sample, input real offset_ns,
                              input integer index);
        real when;
        begin
            when = sample_end_ns(sample) + offset_ns;
            if ($realtime > when) fail($sformatf("bench schedule overrun at sample %0d", sample));
            #(when - $realtime);
            if (kind == TRIG_SHOT || kind == TRIG_TRIAL) begin
                if (pending_entry >= 0 || fire_armed) fail("bench triggered before the last shot began");
                if (first_trigger_time < 0.0) first_trigger_time = $realtime;
                last_trigger_time = $realtime;
                pending_entry = index;
                pending_trial = (kind == TRIG_TRIAL);
                pending_time = $realtime;
                pending_sample = sample;
                pending_true = adc_done - 1;
                pending_true_end = sample_end[(adc_done - 1) % RING];
                pending_late = sample_late[(adc_done - 1) % RING];
                fire_arm(index, $realtime);
            end else if (kind == TRIG_REFUSED) begin
                refused_expected = refused_expected + 1;
            end
            pulse_trig;
        end
    endtask

    // Write with its last nibble taken at a given time after the last trigger
    task automatic write_at(input [11:0] address, input [63:0] data, input real after_ns);
        integer last_edge;
        begin
            last_edge = $rtoi($floor((last_trigger_time + after_ns - host_offset_ns) / 40.0 + 0.5));
            if (host_edge_ns(last_edge - 20) < $realtime + 1.0 || host_busy())
                fail("bench cannot place a timed write");
            host_push({16'h0, 4'h1, address, data}, 20, last_edge - 19);
        end
    endtask

    // Refused triggers back to back, each 20 ns high and 20 ns low
    task automatic trigger_storm(input integer sample, input real offset_ns, input integer count);
        real when;
        integer i;
        begin
            when = sample_end_ns(sample) + offset_ns;
            if ($realtime > when) fail($sformatf("bench schedule overrun at sample %0d", sample));
            #(when - $realtime);
            overflow_allowed = 1'b1;
            for (i = 0; i < count; i = i + 1) begin
                refused_expected = refused_expected + 1;
                pulse_trig;
                #20.0;
            end
            $display("storm: %0d refused triggers sent", count);
        end
    endtask

    task automatic wait_shots(input integer count, input real limit_ns);
        real start;
        begin
            start = $realtime;
            while (shots_done < count) begin
                if ($realtime - start > limit_ns)
                    fail($sformatf("timed out waiting for shot %0d to end", count));
                #100.0;
            end
        end
    endtask

    task automatic wait_shot_end(input real limit_ns);
        real start;
        begin
            start = $realtime;
            while (pending_entry >= 0 || decode_state != 0 || fire_armed) begin
                if ($realtime - start > limit_ns) fail("timed out waiting for a shot to end");
                #100.0;
            end
        end
    endtask

    task automatic wait_host(input real extra_ns);
        real start;
        begin
            start = $realtime;
            while (host_busy()) begin
                if ($realtime - start > 200000.0) fail("host queue did not drain");
                #40.0;
            end
            #(extra_ns);
        end
    endtask

    task automatic wait_readbacks(input real limit_ns);
        real start;
        begin
            start = $realtime;
            while (expected_head != expected_tail || readback_left != 0) begin
                if ($realtime - start > limit_ns) fail("readback words did not arrive");
                #50.0;
            end
        end
    endtask

    task automatic check_idle;
        begin
            wait_readbacks(20000.0);
            if (pending_entry >= 0) fail("an accepted trigger gave no shot word");
            if (decode_state != 0) fail("a shot is still open");
            if (refused_seen != refused_expected)
                fail($sformatf("%0d refused words, expected %0d", refused_seen, refused_expected));
            if (host_busy()) fail("host packets still queued");
            if (overflow_allowed) begin
                if (overflow_words == 0) fail("the output FIFO never overflowed");
                $display("storm: %0d overflow words reported %0d lost words, %0d of them refused words",
                         overflow_words, lost_words, refused_gap);
                overflow_allowed = 1'b0;
            end
        end
    endtask

    // Reload trials: the trigger stays in its slot and the law write moves
    task automatic run_trial(input [207:0] op);
        reg [11:0] address;
        reg [63:0] version [0:1];
        integer first_sample, first_entry, slot, gap_low, gap_high, gap, memory, last_edge, start_edge;
        integer sample;
        real trigger_ns;
        begin
            address = op[203:192];
            sample = op[191:160];
            first_sample = adc_done + 40;
            first_sample = first_sample + ((sample - first_sample) % data_period + data_period) % data_period;
            version[0] = op[159:96];
            version[1] = op[63:0];
            first_entry = op[95:64];
            memory = 0;
            gap_low = 0;
            gap_high = -1;
            gap = param[13];
            trial_outcome = 0;
            for (slot = 0; slot < 8 && trial_outcome != 2; slot = slot + 1) begin
                sample = first_sample + slot * data_period;
                trigger_ns = sample_end_ns(sample) + param_ns(12);
                wait_host(0.0);
                last_edge = $rtoi($floor((trigger_ns - host_offset_ns) / 40.0)) - gap;
                start_edge = last_edge - 19;
                if (host_edge_ns(start_edge) < $realtime + 100.0) fail("bench trial slot too close");
                host_push({16'h0, 4'h1, address, version[1 - memory]}, 20, start_edge);
                trial_law_version = -1;
                trial_outcome = 0;
                trigger_at(TRIG_TRIAL, sample, param_ns(12), first_entry + slot);
                while (trial_outcome == 0 && trial_law_version < 0) begin
                    if ($realtime - trigger_ns > 60000.0) fail("reload trial gave neither a shot nor a refusal");
                    #100.0;
                end
                if (trial_outcome == 2) begin
                    $display("trial %0d: write %0d host cycles before the trigger, trigger refused", slot, gap);
                end else if (trial_law_version == memory) begin
                    $display("trial %0d: write %0d host cycles before the trigger, shot used the old law", slot, gap);
                    gap_low = gap;
                    gap = gap_high < 0 ? gap * 2 + 1 : (gap + gap_high) / 2;
                end else begin
                    $display("trial %0d: write %0d host cycles before the trigger, shot used the new law", slot, gap);
                    gap_high = gap;
                    gap = (gap + gap_low) / 2;
                end
                memory = 1 - memory;
                #1000.0;
            end
            if (trial_outcome != 2) fail("no trigger during a law reload was refused");

            // The next shot plays the rewritten law
            sample = first_sample + slot * data_period;
            trial_law_version = -1;
            trigger_at(TRIG_TRIAL, sample, param_ns(12), first_entry + slot);
            wait_shots(shots_done + 1, 40000.0);
            if (trial_law_version != memory) fail("the shot after the reload did not use the new law");
            if (memory != 0) begin
                host_write(address, version[0]);
                wait_host(1000.0);
            end
        end
    endtask

    // Races between a host packet and the engine
    // A race op gives the kind, the sweep and a readback or write: b[191:176] rst_n delay in ns,
    // b[175:160] count, c the data, d[95:84] address, d[83:72] shot entry, d[71:56] and d[55:40]
    // the first trigger offset and its step in ps, d[39:16] the first gap in ps (signed) and
    // d[15:0] its step. The read flood takes d[39:16] as the output sample from which it reads.
    localparam RACE_REFUSED = 0, RACE_SHOT = 1, RACE_END = 2, RACE_LAW_WRITE = 3, RACE_ZONE_WRITE = 4,
               RACE_PAIR = 5, RACE_FLOOD = 6;
    localparam RACE_OFFSETS = 5;

    function automatic real race_offset(input [207:0] op, input integer index);
        integer base, step;
        begin
            base = op[71:56];
            step = op[55:40];
            race_offset = (base + (index % RACE_OFFSETS) * step) / 1000.0;
        end
    endfunction

    function automatic real race_gap(input [207:0] op, input integer index);
        integer first, step;
        begin
            first = $signed(op[39:16]);
            step = op[15:0];
            race_gap = (first + index * step) / 1000.0;
        end
    endfunction

    // Track the span of gaps a sweep reached, in ns
    task automatic race_note(input real gap);
        integer rounded;
        begin
            rounded = $rtoi($floor(gap + 0.5));
            if (rounded < race_low) race_low = rounded;
            if (rounded > race_high) race_high = rounded;
        end
    endtask

    // First host edge at which a packet can start at a chosen edge
    function automatic integer host_free_edge();
        integer edge_index;
        begin
            edge_index = host_edges + 2;
            if (edge_index < host_last_start + host_spacing) edge_index = host_last_start + host_spacing;
            if (edge_index < host_last_end + 2) edge_index = host_last_end + 2;
            if (edge_index < host_ready_edge) edge_index = host_ready_edge;
            host_free_edge = edge_index;
        end
    endfunction

    // Time at which the last nibble of a packet leaves the pins
    function automatic real nibble_end_ns(input integer start_edge, input integer nibbles);
        nibble_end_ns = host_edge_ns(start_edge + nibbles - 1) + host_delay_ns;
    endfunction

    function automatic integer start_for_end(input real when, input integer nibbles);
        start_for_end = $rtoi($floor((when - host_delay_ns - host_offset_ns) / 40.0 + 0.5)) - nibbles + 1;
    endfunction

    task automatic wait_record(input real limit_ns);
        real start;
        begin
            start = $realtime;
            while (decode_state != 2) begin
                if ($realtime - start > limit_ns) fail("timed out waiting for a shot record");
                #20.0;
            end
        end
    endtask

    // Wait for the shot, its firing and the next law load
    task automatic wait_ready;
        begin
            wait_shot_end(100000.0);
            wait_host(0.0);
            #300.0;
        end
    endtask

    // Time from the last edge of the trigger's sample to the shot-end word at the receiver
    task automatic measure_span(input integer entry, input real offset, output real span);
        integer sample;
        begin
            wait_ready;
            next_slot(entry, 8, sample);
            trigger_at(TRIG_SHOT, sample, offset, entry);
            wait_shots(shots_done + 1, 40000.0);
            span = last_shot_end_time - sample_end_ns(sample);
        end
    endtask

    // A read, then a refused trigger during the shot
    task automatic race_refused(input [207:0] op);
        integer index, count, entry, sample, start, shots, meets;
        real last_end;
        begin
            count = op[175:160];
            entry = op[83:72];
            meets = meet_refused;
            index = 0;
            shots = 0;
            while (index < count) begin
                wait_ready;
                next_slot(entry, 8, sample);
                trigger_at(TRIG_SHOT, sample, race_offset(op, shots), entry);
                shots = shots + 1;
                wait_record(20000.0);

                // Keep two microseconds of record in hand, so that each trigger meets the shot
                while (index < count && decode_state == 2 && shot_index + 40 < shot_length) begin
                    wait_host(0.0);
                    start = host_free_edge();
                    last_end = nibble_end_ns(start, 4);
                    host_read(op[95:84], op[159:96], ALL_BITS, 1'b0, 1'b0, 64'd0, start);
                    #(last_end + race_gap(op, index) - $realtime);
                    refused_expected = refused_expected + 1;
                    race_note($realtime - last_end);
                    pulse_trig;
                    index = index + 1;
                    wait_readbacks(5000.0);
                end
            end
            wait_shot_end(100000.0);
            $display("requests: refused race: %0d reads of 0x%03h in %0d shots, refused trigger %0d to %0d ns after the last nibble, %0d readbacks met a refused word",
                     count, op[95:84], shots, race_low, race_high, meet_refused - meets);
            if (meet_refused == meets) fail("refused race: no readback met a refused word");
        end
    endtask

    // A read, then an accepted trigger
    task automatic race_shot(input [207:0] op);
        integer index, count, entry, sample, start, meets;
        real when, offset;
        begin
            count = op[175:160];
            entry = op[83:72];
            meets = meet_shot;
            for (index = 0; index < count; index = index + 1) begin
                wait_ready;
                next_slot(entry, 12, sample);
                offset = race_offset(op, index);
                when = sample_end_ns(sample) + offset;
                start = start_for_end(when - race_gap(op, index), 4);
                while (start < host_free_edge()) begin
                    sample = sample + data_period;
                    when = sample_end_ns(sample) + offset;
                    start = start_for_end(when - race_gap(op, index), 4);
                end
                host_read(op[95:84], op[159:96], ALL_BITS, 1'b0, 1'b0, 64'd0, start);
                race_note(when - nibble_end_ns(start, 4));
                trigger_at(TRIG_SHOT, sample, offset, entry);
                wait_shots(shots_done + 1, 40000.0);
                wait_readbacks(5000.0);
            end
            $display("requests: shot race: %0d reads of 0x%03h, accepted trigger %0d to %0d ns after the last nibble, %0d readbacks met a shot word",
                     count, op[95:84], race_low, race_high, meet_shot - meets);
            if (meet_shot == meets) fail("shot race: no readback met a shot word");
        end
    endtask

    // A read whose last nibble comes an exact time before an accepted trigger
    // The trigger offset moves within the entry's window, from d[71:56] over four of its steps,
    // to take up the host clock grid, and the slot moves on until an offset fits.
    task automatic race_pair(input [207:0] op);
        integer index, count, entry, sample, start, slot, met, followed, meets;
        real gap, low, high, offset, follow_low, follow_high;
        begin
            count = op[175:160];
            entry = op[83:72];
            low = op[71:56] / 1000.0;
            high = low + (RACE_OFFSETS - 1) * op[55:40] / 1000.0;
            follow_low = 1.0e9;
            follow_high = -1.0e9;
            meets = meet_shot_sample;
            for (index = 0; index < count; index = index + 1) begin
                wait_ready;
                gap = race_gap(op, index);
                next_slot(entry, 12, sample);

                // Find a slot and a start edge that give the gap with an offset in the window
                start = -1;
                for (slot = 0; slot < 8 && start < 0; slot = slot + 1) begin
                    start = $rtoi($ceil((sample_end_ns(sample) + low - gap - host_delay_ns - host_offset_ns) / 40.0)) - 3;
                    offset = nibble_end_ns(start, 4) + gap - sample_end_ns(sample);
                    if (offset > high || start < host_free_edge()) begin
                        start = -1;
                        sample = sample + data_period;
                    end
                end
                if (start < 0) fail($sformatf("bench cannot place the read %0.1f ns before the trigger", gap));

                met = meet_shot_sample;
                host_read(op[95:84], op[159:96], ALL_BITS, 1'b0, 1'b0, 64'd0, start);
                race_note(gap);
                trigger_at(TRIG_SHOT, sample, offset, entry);
                wait_shots(shots_done + 1, 40000.0);
                wait_readbacks(5000.0);
                if (meet_shot_sample > met) begin
                    if (gap < follow_low) follow_low = gap;
                    if (gap > follow_high) follow_high = gap;
                end
            end
            followed = meet_shot_sample - meets;
            $display("requests: shot pair race: %0d reads of 0x%03h, accepted trigger %0d to %0d ns after the last nibble, %0d readbacks right after the shot sample word",
                     count, op[95:84], race_low, race_high, followed);
            if (followed == 0) fail("shot pair race: no readback came right after a shot sample word");
            $display("requests: shot pair race: readbacks right after the shot sample word at %0.1f to %0.1f ns",
                     follow_low, follow_high);
        end
    endtask

    // Reads back to back during a long record, so that samples and readbacks outrun the link
    // The FIFO fills and drops output samples alone, because readbacks wait rather than drop,
    // and the receiver numbers the samples across the overflow words.
    task automatic race_flood(input [207:0] op);
        integer index, count, entry, sample, first, start, overflows, lost;
        begin
            count = op[175:160];
            entry = op[83:72];
            first = op[39:16];
            wait_ready;
            next_slot(entry, 8, sample);
            overflows = numbered_overflows;
            lost = numbered_lost;
            numbered_overflow = 1'b1;
            flood_ran = 1'b1;
            trigger_at(TRIG_SHOT, sample, race_offset(op, 0), entry);
            wait_record(20000.0);
            while (shot_index < first) #20.0;

            // Send one read every five host cycles, keeping the queue short
            host_spacing = 5;
            start = host_free_edge();
            for (index = 0; index < count; index = index + 1) begin
                while (queue_tail - queue_head >= 16) @(posedge host_clk);
                host_read(op[95:84], op[159:96], ALL_BITS, 1'b0, 1'b0, 64'd0, start + 5 * index);
                if (index % 500 == 499) $display("requests: read flood: %0d reads sent, %0d overflow words so far",
                                                 index + 1, numbered_overflows - overflows);
            end
            wait_host(0.0);
            host_spacing = 20;
            wait_shot_end(shot_length * 10.0 * adc_half_ns + 100000.0);
            numbered_overflow = 1'b0;
            overflows = numbered_overflows - overflows;
            lost = numbered_lost - lost;
            $display("requests: read flood: %0d reads of 0x%03h from output sample %0d, %0d overflow words counted %0d lost output samples",
                     count, op[95:84], first, overflows, lost);
            if (overflows == 0) fail("read flood: the output FIFO never overflowed");
        end
    endtask

    // A read whose readback meets the shot-end word
    task automatic race_end(input [207:0] op);
        integer index, count, entry, sample, start, meets;
        real span, last_end;
        begin
            count = op[175:160];
            entry = op[83:72];
            meets = meet_end;
            measure_span(entry, race_offset(op, 0), span);
            for (index = 0; index < count; index = index + 1) begin
                wait_ready;
                next_slot(entry, 8, sample);
                trigger_at(TRIG_SHOT, sample, race_offset(op, index), entry);
                start = start_for_end(sample_end_ns(sample) + span + race_gap(op, index), 4);
                if (start < host_free_edge()) fail("bench cannot place the read of the shot-end race");
                host_read(op[95:84], op[159:96], ALL_BITS, 1'b0, 1'b0, 64'd0, start);
                last_end = nibble_end_ns(start, 4);
                wait_shots(shots_done + 1, 40000.0);
                race_note(last_end - last_shot_end_time);
                wait_readbacks(5000.0);
            end
            $display("requests: shot-end race: %0d reads of 0x%03h, last nibble %0d to %0d ns from the shot-end word, %0d readbacks met a shot-end word",
                     count, op[95:84], race_low, race_high, meet_end - meets);
            if (meet_end == meets) fail("shot-end race: no readback met a shot-end word");
        end
    endtask

    // A write that meets an engine read, then rst_n after the bound for the write to take effect
    // Law writes meet the law load after the shot, zone writes the row reads at its start.
    task automatic race_write(input [207:0] op, input bit zone);
        integer index, count, entry, sample, start, delay;
        reg [63:0] value;
        real span, target, last_end, offset, gap;
        string memory, landmark;
        begin
            memory = "law";
            landmark = "expected shot-end word";
            if (zone) begin
                memory = "zone";
                landmark = "trigger";
            end
            count = op[175:160];
            delay = op[191:176];
            entry = op[83:72];
            if (!zone) measure_span(entry, race_offset(op, 0), span);
            for (index = 0; index < count; index = index + 1) begin
                // Restore the settings that rst_n clears
                wait_ready;
                host_write(12'h602, 64'd3);
                host_write(12'h600, 64'd1);
                wait_host(300.0);

                value = op[159:96] + index;
                offset = race_offset(op, index);
                next_slot(entry, 8, sample);
                if (zone) begin
                    // rst_n may come while the trigger is still high, so the two run side by side
                    target = sample_end_ns(sample) + offset + race_gap(op, index);
                    start = start_for_end(target, 20);
                    while (start < host_free_edge()) begin
                        sample = sample + data_period;
                        target = sample_end_ns(sample) + offset + race_gap(op, index);
                        start = start_for_end(target, 20);
                    end

                    // Take the next host edge where the nearest one puts rst_n ahead of the trigger
                    if (nibble_end_ns(start, 20) + delay - sample_end_ns(sample) - offset < 0.5) start = start + 1;
                    host_push({16'h0, 4'h1, op[95:84], value}, 20, start);
                    last_end = nibble_end_ns(start, 20);
                    gap = last_end - sample_end_ns(sample) - offset;
                    if (gap + delay < 0.5) fail("bench would pulse rst_n ahead of the trigger of the row-read race");
                    fork
                        trigger_at(TRIG_SHOT, sample, offset, entry);
                        begin
                            #(last_end + delay - $realtime);
                            chip_reset(200.0);
                        end
                    join
                end else begin
                    trigger_at(TRIG_SHOT, sample, offset, entry);
                    start = start_for_end(sample_end_ns(sample) + span + race_gap(op, index), 20);
                    if (start < host_free_edge()) fail("bench cannot place the write of the law-load race");
                    host_push({16'h0, 4'h1, op[95:84], value}, 20, start);
                    last_end = nibble_end_ns(start, 20);
                    gap = last_end - sample_end_ns(sample) - span;
                    #(last_end + delay - $realtime);
                    chip_reset(200.0);
                end
                race_note(gap);
                derive_zero = 1'b1;
                write_resets = write_resets + 1;

                // The write came more than 160 ns before rst_n, so it must have taken effect
                readback_note = $sformatf("; the last nibble of the write came %0d ns before rst_n and %0.1f ns from the %s",
                                          delay, gap, landmark);
                host_read(op[95:84], value, ALL_BITS, 1'b0, 1'b0, 64'd0, 0);
                wait_readbacks(5000.0);
                readback_note = "";
            end
            $display("requests: %s write race: %0d writes of 0x%03h, rst_n %0d ns after the last nibble, last nibble %0d to %0d ns from the %s",
                     memory, count, op[95:84], delay, race_low, race_high, landmark);
        end
    endtask

    task automatic run_race(input [207:0] op);
        begin
            race_low = 1 << 30;
            race_high = -(1 << 30);
            case (op[203:192])
                RACE_REFUSED: race_refused(op);
                RACE_SHOT: race_shot(op);
                RACE_END: race_end(op);
                RACE_LAW_WRITE: race_write(op, 1'b0);
                RACE_ZONE_WRITE: race_write(op, 1'b1);
                RACE_PAIR: race_pair(op);
                RACE_FLOOD: race_flood(op);
                default: fail($sformatf("unknown race %0d", op[203:192]));
            endcase
        end
    endtask

    // Program interpreter
    // A mark step with a part number starts a part; +part=N runs only that part and the steps
    // before the first part.
    integer current_part = 0;
    integer selected_part = 0;

    task automatic run_program;
        integer pc, code, kind;
        reg [207:0] op;
        begin
            for (pc = 0; pc < OPS; pc = pc + 1) begin
                op = steps[pc];
                code = op[207:204];
                if (code == OP_MARK && op[203:192] != 0) begin
                    current_part = op[203:192];
                    if (selected_part != 0 && selected_part != current_part)
                        $display("bench: part %0d skipped", current_part);
                    else
                        $display("bench: part %0d", current_part);
                end else if (selected_part != 0 && current_part != 0 && current_part != selected_part
                             && code != OP_END) begin
                end else case (code)
                    OP_END: pc = OPS;
                    OP_WRITE: host_write(op[203:192], op[159:96]);
                    OP_READ: host_read(op[203:192], op[159:96], op[63:0], op[160], 1'b0, 64'd0, 0);
                    OP_RAW: begin
                        host_push(op[95:0], op[203:192], 0);
                        if (op[160]) bad_sent = bad_sent + 1;
                    end
                    OP_SYNC: wait_host(op[191:160]);
                    OP_TRIG: begin
                        kind = op[203:192];
                        trigger_at(kind, sample_base + op[191:160], op[127:96] / 1000.0, op[159:128]);
                    end
                    OP_WAIT_SHOT: begin
                        wait_shot_end(100000.0);
                        #(op[159:96] * 1.0);
                    end
                    OP_MARK: begin
                        sample_base = ((adc_done + 8 + data_period - 1) / data_period) * data_period;
                        if (trace) $display("trace: sample base %0d", sample_base);
                    end
                    OP_STORM: trigger_storm(sample_base + op[191:160], op[95:0] / 1000.0, op[159:96]);
                    OP_BIST: run_bist_tests;
                    OP_WRITE_AT: write_at(op[203:192], op[159:96], op[95:0] * 1.0);
                    OP_WAIT_NS: #(op[191:160] * 1.0);
                    OP_RESET: begin
                        wait_readbacks(20000.0);
                        chip_reset(op[191:160] * 1.0);
                        derive_zero = 1'b1;
                        $display("bench: rst_n pulsed at %0.1f ns", $realtime);
                    end
                    OP_TRIAL: run_trial(op);
                    OP_RACE: run_race(op);
                    OP_CHECK_IDLE: check_idle;
                    default: fail($sformatf("unknown program step %0d at %0d", code, pc));
                endcase
            end
        end
    endtask

    // Reset pulses
    task automatic reset_state_clear;
        begin
            if (expected_head != expected_tail || readback_left != 0) fail("bench reset with readbacks outstanding");
            pending_entry = -1;
            pending_trial = 1'b0;
            decode_state = 0;
            readback_left = 0;
            fire_armed = 1'b0;
            fire_due = 1'b0;
            shots_seen = 0;
            refused_seen = 0;
            refused_expected = 0;
            bad_sent = 0;
            stale_after = 0;
            last_only_due = 1'b0;
            stream_last = 0;
        end
    endtask

    task automatic check_reset_outputs;
        begin
            if (fire !== 16'd0) fail($sformatf("fire is %04h during rst_n", fire));
            if (out_valid !== 1'b0) fail("out_valid is not 0 during rst_n");
            if (out_clk !== 1'b0) fail("out_clk is not stopped low during rst_n");
        end
    endtask

    task automatic chip_reset(input real length_ns);
        real start;
        begin
            rst_n = 1'b0;
            start = $realtime;
            #1.0;
            reset_state_clear;
            while ($realtime - start < length_ns - 20.0) begin
                #10.0;
                if ($realtime - start > 20.0) check_reset_outputs;
            end
            #(length_ns - ($realtime - start));
            rst_n = 1'b1;
            rst_rise = $realtime;
        end
    endtask

    // TAP access
    integer tap_state = TLR;

    function automatic integer tap_next(input integer state, input bit mode);
        case (state)
            TLR: tap_next = mode ? TLR : RTI;
            RTI: tap_next = mode ? SELDR : RTI;
            SELDR: tap_next = mode ? SELIR : CAPDR;
            CAPDR: tap_next = mode ? EX1DR : SHDR;
            SHDR: tap_next = mode ? EX1DR : SHDR;
            EX1DR: tap_next = mode ? UPDDR : PAUDR;
            PAUDR: tap_next = mode ? EX2DR : PAUDR;
            EX2DR: tap_next = mode ? UPDDR : SHDR;
            UPDDR: tap_next = mode ? SELDR : RTI;
            SELIR: tap_next = mode ? TLR : CAPIR;
            CAPIR: tap_next = mode ? EX1IR : SHIR;
            SHIR: tap_next = mode ? EX1IR : SHIR;
            EX1IR: tap_next = mode ? UPDIR : PAUIR;
            PAUIR: tap_next = mode ? EX2IR : PAUIR;
            EX2IR: tap_next = mode ? UPDIR : SHIR;
            default: tap_next = mode ? SELDR : RTI;
        endcase
    endfunction

    task automatic probe_tdo(output reg value, output reg floating);
        reg high, low;
        begin
            tdo_probe = 1'b1;
            #0.1;
            high = tdo;
            tdo_probe = 1'b0;
            #0.1;
            low = tdo;
            floating = (high === 1'b1 && low === 1'b0);
            value = high;
        end
    endtask

    task automatic pads_sample(output reg [68:0] value);
        begin
            value = 69'd0;
            value[31:0] = adc_d;
            value[32] = adc_clk;
            value[33] = adc_frame;
            value[34] = clk;
            value[35] = rst_n;
            value[36] = trig;
            value[52:37] = fire;
            value[53] = host_clk;
            value[54] = host_valid;
            value[58:55] = host_d;
            value[59] = out_valid;
            value[67:60] = out_d;
            value[68] = out_clk;
        end
    endtask

    task automatic pads_set(input [68:0] value);
        begin
            adc_d = value[31:0];
            adc_frame = value[33];
            rst_n = value[35];
            trig = value[36];
            host_valid = value[54];
            host_d = value[58:55];
        end
    endtask

    // One TCK cycle: inputs after the falling edge, tdo sampled before the rising edge
    reg [68:0] capture_pads = 69'd0;

    task automatic tap_step(input bit mode, input bit data, output reg sampled);
        reg floating, after, floating_after;
        realtime start;
        begin
            start = $realtime;
            #5.0;
            tms = mode;
            tdi = data;
            #(start + 44.0 - $realtime);
            probe_tdo(sampled, floating);
            if (trace) $display("trace: tap state %0d tms %b tdi %b tdo %s", tap_state, mode, data,
                                floating ? "z" : (sampled === 1'b1 ? "1" : (sampled === 1'b0 ? "0" : "x")));
            if ((tap_state == SHDR || tap_state == SHIR) && floating)
                fail($sformatf("tdo floats in a shift state (%0d)", tap_state));
            if (tap_state != SHDR && tap_state != SHIR && !floating)
                fail($sformatf("tdo driven outside Shift-IR and Shift-DR (state %0d)", tap_state));
            if (!floating && sampled !== 1'b0 && sampled !== 1'b1) fail("tdo unknown while shifting");
            #(start + 50.0 - $realtime);
            if (tap_state == CAPDR) pads_sample(capture_pads);
            tck = 1'b1;
            tap_state = trst_n ? tap_next(tap_state, mode) : TLR;
            #(start + 55.0 - $realtime);
            if (!floating) begin
                probe_tdo(after, floating_after);
                if (floating_after || after !== sampled) fail("tdo changed at the rising edge of tck");
            end
            #(start + 100.0 - $realtime);
            tck = 1'b0;
        end
    endtask

    task automatic tap_reset_tms;
        integer i;
        reg ignored;
        begin
            for (i = 0; i < 5; i = i + 1) tap_step(1'b1, 1'b1, ignored);
            if (tap_state != TLR) fail("bench TAP model not in Test-Logic-Reset");
        end
    endtask

    // Shift from Run-Test/Idle or Test-Logic-Reset through Update and back to Run-Test/Idle
    task automatic tap_scan(input bit instruction, input integer length, input [127:0] data_in,
                            output reg [127:0] data_out);
        integer i;
        reg bit_out;
        begin
            data_out = 128'd0;
            if (tap_state == TLR) tap_step(1'b0, 1'b1, bit_out);
            tap_step(1'b1, 1'b1, bit_out);
            if (instruction) tap_step(1'b1, 1'b1, bit_out);
            tap_step(1'b0, 1'b1, bit_out);
            tap_step(1'b0, 1'b1, bit_out);
            for (i = 0; i < length; i = i + 1) begin
                tap_step(i == length - 1, data_in[i], bit_out);
                data_out[i] = bit_out;
            end
            tap_step(1'b1, 1'b1, bit_out);
            tap_step(1'b0, 1'b1, bit_out);
        end
    endtask

    task automatic tap_ir(input [3:0] code);
        reg [127:0] captured;
        begin
            tap_scan(1'b1, 4, {124'd0, code}, captured);
            if (captured[3:0] !== 4'b0001)
                fail($sformatf("IR captured %b, expected 0001", captured[3:0]));
        end
    endtask

    task automatic tap_dr(input integer length, input [127:0] data_in, output reg [127:0] data_out);
        begin
            tap_scan(1'b0, length, data_in, data_out);
        end
    endtask

    integer idcode_checks = 0;

    task automatic check_idcode(input string when);
        reg [127:0] captured;
        begin
            tap_dr(32, 128'd0, captured);
            if (captured[31:0] !== IDCODE)
                fail($sformatf("IDCODE %08h %s, expected %08h", captured[31:0], when, IDCODE));
            idcode_checks = idcode_checks + 1;
        end
    endtask

    // Figures
    task automatic report_capacity;
        real cycles;
        begin
            cycles = (last_sample_time - first_sample_time) / (shot_length - 1) / period_ns;
            $display("capacity: %0d output samples in %0.1f ns", shot_length, last_sample_time - first_sample_time);
            $display("FIGURE cycles_per_sum %0.3f", cycles);
        end
    endtask

    task automatic report_origin;
        integer i, late_count, early_count;
        real mean, late_sum, early_sum, spread, limit;
        begin
            mean = origin_sum / origin_count;
            late_sum = 0.0;
            early_sum = 0.0;
            late_count = 0;
            early_count = 0;
            spread = 0.0;
            limit = 16.0 * period_ns / 50.0 + 0.5;
            for (i = 0; i < origin_count && i < 256; i = i + 1) begin
                if (origin_diff[i] - mean > spread) spread = origin_diff[i] - mean;
                if (mean - origin_diff[i] > spread) spread = mean - origin_diff[i];
                if (origin_late[i]) begin
                    late_sum = late_sum + origin_diff[i];
                    late_count = late_count + 1;
                end else begin
                    early_sum = early_sum + origin_diff[i];
                    early_count = early_count + 1;
                end
            end
            $display("origin: %0d triggers, mean offset %0.2f steps, worst spread %0.2f steps",
                     origin_count, mean, spread);
            if (late_count == 0 || early_count == 0)
                fail("trigger sweep did not see both kinds of sample ending");
            $display("origin: mean after falling-edge samples %0.2f, after rising-edge samples %0.2f",
                     late_sum / late_count, early_sum / early_count);
            if (spread > limit) fail($sformatf("time origin spread %0.2f steps exceeds %0.2f", spread, limit));
            if (late_sum / late_count - early_sum / early_count > 1.6
                || early_sum / early_count - late_sum / late_count > 1.6)
                fail("time origin differs after falling-edge and rising-edge samples");
            $display("FIGURE fire_latency_cycles %0.2f", fire_worst);
        end
    endtask

    task automatic report_requests;
        begin
            $display("requests: %0d readbacks checked, %0d lost to the overflow, none with a tagged word inside",
                     readbacks_checked, readbacks_lost);
            $display("requests: tagged words right next to a readback: %0d refused, %0d shot, %0d shot-end, %0d overflow",
                     meet_refused, meet_shot, meet_end, meet_overflow);
            $display("requests: %0d shot words checked against the law sequence, %0d writes read back after rst_n",
                     law_checks, write_resets);
            if ((selected_part == 0 || selected_part == 4) && meet_overflow == 0 && readbacks_lost == 0)
                fail("no readback met an overflow word or was lost to an overflow");
        end
    endtask

    // TAP run
    reg tap_toggling = 1'b0;

    initial begin : tap_toggle
        reg ignored;
        integer seed;
        seed = 17;
        wait (setup_done);
        forever begin
            wait (tap_toggling);
            while (tap_toggling) tap_step($random(seed), $random(seed), ignored);
        end
    end

    // Capture-DR with the pads sampled at the capture edge
    task automatic bsr_scan(input [68:0] shift_in, output reg [68:0] captured, output reg [68:0] pads);
        integer i;
        reg bit_out;
        begin
            tap_step(1'b1, 1'b1, bit_out);
            tap_step(1'b0, 1'b1, bit_out);
            tap_step(1'b0, 1'b1, bit_out);
            pads = capture_pads;
            for (i = 0; i < 69; i = i + 1) begin
                tap_step(i == 68, shift_in[i], bit_out);
                captured[i] = bit_out;
            end
            tap_step(1'b1, 1'b1, bit_out);
            tap_step(1'b0, 1'b1, bit_out);
        end
    endtask

    // Walk the TAP state machine at random and check tdo against a model of IR and DR
    // Shift-IR only ever takes 1s, so every instruction that can be updated is IDCODE or
    // BYPASS and the core keeps running.
    task automatic tap_walk(input integer steps);
        reg [31:0] arcs;
        reg [3:0]  ir, ir_shift;
        reg [31:0] dr;
        reg        bypass_bit, mode, data, sampled, expected;
        integer    i, seed, state, covered;
        begin
            if (tap_state != TLR) fail("TAP walk must start in Test-Logic-Reset");
            seed = 29;
            arcs = 32'd0;
            ir = IR_IDCODE;
            ir_shift = 4'd0;
            dr = 32'd0;
            bypass_bit = 1'b0;
            for (i = 0; i < steps; i = i + 1) begin
                state = tap_state;
                mode = $random(seed);
                data = (state == SHIR) ? 1'b1 : $random(seed);

                // Update the instruction on the falling edge that starts the step
                if (state == UPDIR) ir = ir_shift;
                if (state == TLR) ir = IR_IDCODE;

                tap_step(mode, data, sampled);
                arcs[2 * state + mode] = 1'b1;
                expected = (state == SHIR) ? ir_shift[0] : (ir == IR_IDCODE) ? dr[0] : bypass_bit;
                if ((state == SHIR || state == SHDR) && sampled !== expected)
                    fail($sformatf("TAP walk step %0d: tdo %b in state %0d, expected %b", i, sampled, state, expected));

                // Capture and shift on the rising edge
                case (state)
                    CAPIR: ir_shift = 4'b0001;
                    SHIR: ir_shift = {data, ir_shift[3:1]};
                    CAPDR: begin
                        dr = IDCODE;
                        bypass_bit = 1'b0;
                    end
                    SHDR: begin
                        dr = {data, dr[31:1]};
                        bypass_bit = data;
                    end
                    default: ;
                endcase
            end
            covered = 0;
            for (i = 0; i < 32; i = i + 1) covered = covered + arcs[i];
            if (covered != 32) fail($sformatf("TAP walk took %0d of the 32 arcs", covered));
            $display("tap: walk of %0d steps took all 32 arcs", steps);
            tap_reset_tms;
        end
    endtask

    task automatic run_tap_tests;
        reg [127:0] captured;
        reg [68:0] captured_bsr, pads, pattern, preload, second;
        integer i;
        reg ignored;
        begin
            // Stop the toggling and release the output pads from the receiver checks
            tap_toggling = 1'b0;
            #200.0;
            receiver_on = 1'b0;
            fire_check_on = 1'b0;

            // Read IDCODE after trst_n
            trst_n = 1'b1;
            tap_state = TLR;
            #150.0;
            check_idcode("after trst_n");
            tap_reset_tms;
            tap_walk(640);

            // Check IR capture, BYPASS and unlisted codes
            tap_ir(IR_BYPASS);
            tap_dr(40, 128'hA5_F00F_3C96, captured);
            if (captured[0] !== 1'b0) fail("BYPASS did not capture 0");
            if (captured[39:1] !== 39'h25_F00F_3C96) fail($sformatf("BYPASS is not a one-bit delay (%h)", captured[39:0]));
            tap_ir(4'b1010);
            tap_dr(8, 128'hFF, captured);
            if (captured[7:0] !== 8'hFE) fail("unlisted instruction 1010 is not BYPASS");
            tap_ir(4'b0011);
            tap_dr(8, 128'h01, captured);
            if (captured[7:0] !== 8'h02) fail("unlisted instruction 0011 is not BYPASS");

            // Read IDCODE by instruction and after Test-Logic-Reset
            tap_ir(IR_IDCODE);
            check_idcode("by instruction");
            tap_ir(IR_BYPASS);
            tap_reset_tms;
            check_idcode("after Test-Logic-Reset");

            // Sample the pads twice with inputs held still
            adc_drive_on = 1'b0;
            host_drive_on = 1'b0;
            tap_ir(IR_SAMPLE);
            pattern = 69'h0_0A5_3C5A_96C3_F00F;
            pattern[35] = 1'b0;
            pattern[36] = 1'b1;
            pads_set(pattern);
            preload = 69'h1F_DEAD_BEEF_5A5A_1234;
            bsr_scan(preload, captured_bsr, pads);
            for (i = 0; i < 69; i = i + 1)
                if (captured_bsr[i] !== pads[i])
                    fail($sformatf("SAMPLE bit %0d captured %b, pad was %b", i, captured_bsr[i], pads[i]));
            pattern = ~pattern;
            pattern[35] = 1'b1;
            pattern[36] = 1'b0;
            pads_set(pattern);
            #500.0;
            bsr_scan(preload, captured_bsr, pads);
            for (i = 0; i < 69; i = i + 1)
                if (captured_bsr[i] !== pads[i])
                    fail($sformatf("SAMPLE bit %0d captured %b, pad was %b", i, captured_bsr[i], pads[i]));

            // Drive the output pads from the update stage
            tap_ir(IR_EXTEST);
            if (fire !== preload[52:37] || out_valid !== preload[59] || out_d !== preload[67:60]
                || out_clk !== preload[68])
                fail($sformatf("EXTEST pads %04h %b %02h %b, expected %04h %b %02h %b", fire, out_valid,
                               out_d, out_clk, preload[52:37], preload[59], preload[67:60], preload[68]));
            second = ~preload;
            tap_step(1'b1, 1'b1, ignored);
            tap_step(1'b0, 1'b1, ignored);
            tap_step(1'b0, 1'b1, ignored);
            for (i = 0; i < 69; i = i + 1) begin
                tap_step(i == 68, second[i], ignored);
                captured_bsr[i] = ignored;
            end
            for (i = 0; i < 16; i = i + 1)
                if (captured_bsr[37 + i] !== 1'b0) fail("EXTEST captured a fire value the core does not drive");
            for (i = 0; i < 32; i = i + 1)
                if (captured_bsr[i] !== pattern[i]) fail($sformatf("EXTEST captured adc_d[%0d] wrong", i));
            #5.0;
            tms = 1'b1;
            #45.0;
            tck = 1'b1;
            tap_state = UPDDR;
            #10.0;
            if (fire !== preload[52:37] || out_d !== preload[67:60])
                fail("EXTEST pads changed before the falling edge of tck in Update-DR");
            #40.0;
            tck = 1'b0;
            #5.0;
            if (fire !== second[52:37] || out_valid !== second[59] || out_d !== second[67:60]
                || out_clk !== second[68])
                fail("EXTEST pads did not follow the update stage after Update-DR");
            tap_step(1'b0, 1'b1, ignored);

            // Leave EXTEST through Test-Logic-Reset
            tap_reset_tms;
            #100.0;
            if (fire !== 16'd0 || out_valid !== 1'b0 || out_d !== 8'd0)
                fail("output pads not back to the core after Test-Logic-Reset");
            tap_ir(IR_EXTEST);
            if (fire !== 16'd0 || out_valid !== 1'b0 || out_d !== 8'd0 || out_clk !== 1'b0)
                fail("Test-Logic-Reset did not clear the update stage");
            tap_reset_tms;
            check_idcode("after EXTEST");
            tap_reset_tms;
            $display("tap: IDCODE, BYPASS, SAMPLE/PRELOAD and EXTEST checked");
        end
    endtask

    // BIST run
    // Loading MBIST_STATUS stops a run, so the wait covers the 5,124 cycles of a run.
    // The instruction updates add about 1 us of TCK time for the two crossings.
    task automatic run_bist(input bit inject, input real wait_cycles, output reg [31:0] status);
        reg [127:0] captured;
        begin
            tap_ir(IR_MBIST);
            #(wait_cycles * period_ns);
            tap_ir(IR_MBIST_STATUS);
            tap_dr(32, 128'd0, captured);
            status = captured[31:0];
            $display("bist: MBIST_STATUS %08h (fail %03h, done %b, cycles %0d)%s", status, status[11:0],
                     status[12], status[29:14], inject ? " with the self-test armed" : "");
        end
    endtask

    task automatic check_bist_status(input [31:0] status, input [11:0] fail_bits, input bit inject,
                                     input string run);
        begin
            if (status[12] !== 1'b1) fail({run, " not done 5,124 core cycles after MBIST"});
            if (status[11:0] !== fail_bits)
                fail($sformatf("%s fail bits %03h, expected %03h", run, status[11:0], fail_bits));
            if (status[13] !== inject) fail($sformatf("%s reads inject %b", run, status[13]));
            if (status[29:14] !== 16'd5124)
                fail($sformatf("%s took %0d core cycles, expected 5124", run, status[29:14]));
            if (status[31:30] !== 2'd0) fail("MBIST_STATUS bits 31:30 not 0");
        end
    endtask

    // rst_n with MBIST current: no new run, and the memories keep what the host writes after it
    integer bist_reset_checks = 0;

    task automatic bist_reset_check(input string when, input real run_cycles, input [63:0] value);
        reg [127:0] captured;
        begin
            tap_ir(IR_MBIST);
            #(run_cycles * period_ns);
            chip_reset(200.0);
            derive_zero = 1'b1;
            $display("bist: rst_n %s with MBIST current", when);
            host_write(12'h4F3, value);
            host_write(12'h3E1, ~value);
            #(6000.0 * period_ns);
            tap_ir(IR_MBIST_STATUS);
            tap_dr(32, 128'd0, captured);
            $display("bist: MBIST_STATUS %08h 6,000 core cycles after rst_n", captured[31:0]);
            if (captured[31:0] !== 32'd0)
                fail($sformatf("MBIST_STATUS %08h 6,000 core cycles after rst_n %s with MBIST current, expected 00000000: rst_n started a BIST run",
                               captured[31:0], when));
            readback_note = $sformatf("; the host wrote it after rst_n %s with MBIST current", when);
            host_read(12'h4F3, value, ALL_BITS, 1'b0, 1'b0, 64'd0, 0);
            host_read(12'h3E1, ~value, ALL_BITS, 1'b0, 1'b0, 64'd0, 0);
            wait_readbacks(5000.0);
            readback_note = "";
            bist_reset_checks = bist_reset_checks + 1;
        end
    endtask

    reg bist_ran = 1'b0;

    task automatic run_bist_tests;
        reg [31:0] status;
        reg [127:0] captured;
        begin
            bist_ran = 1'b1;
            trst_n = 1'b1;
            tap_state = TLR;
            #200.0;
            check_idcode("before BIST");
            run_bist(1'b0, 5124.0, status);
            check_bist_status(status, 12'h000, 1'b0, "BIST");
            $display("FIGURE bist_cycles %0d", status[29:14]);

            // Arm the self-test and run again
            tap_dr(32, 128'h2000, captured);
            run_bist(1'b1, 5124.0, status);
            check_bist_status(status, 12'h001, 1'b1, "self-test BIST");

            // Run again, with a data scan while MBIST is current
            tap_ir(IR_MBIST);
            #(3000.0 * period_ns);
            tap_dr(8, 128'hA5, captured);
            if (captured[7:0] !== 8'h4A) fail($sformatf("MBIST does not select the bypass register (%02h)", captured[7:0]));
            #(2124.0 * period_ns);
            tap_ir(IR_MBIST_STATUS);
            tap_dr(32, 128'd0, captured);
            check_bist_status(captured[31:0], 12'h000, 1'b0, "BIST after a data scan");

            // Stop a run by loading another instruction
            tap_ir(IR_MBIST);
            #(1000.0 * period_ns);
            tap_ir(IR_MBIST_STATUS);
            tap_dr(32, 128'd0, captured);
            if (captured[12] !== 1'b0) fail("done is 1 after a BIST run was stopped");
            #(6000.0 * period_ns);
            tap_dr(32, 128'd0, captured);
            if (captured[12] !== 1'b0) fail("done rose after a BIST run was stopped");
            $display("bist: a stopped run leaves done at 0");

            // Return to Test-Logic-Reset before the program uses every memory again
            tap_reset_tms;
        end
    endtask

    // These follow the program, because the bench numbers the samples after rst_n with the
    // origin offset that the program's shot measures.
    task automatic run_bist_reset_tests;
        reg [31:0] status;
        begin
            // Pulse rst_n with MBIST still current, after a whole run and in the middle of one
            bist_reset_check("after a whole run", 5400.0, 64'hB00C_5A3D_9E21_47F6);
            bist_reset_check("in the middle of a run", 1000.0, 64'hC1E7_0B94_6D28_F35A);

            // Load MBIST again after rst_n: that starts a run
            run_bist(1'b0, 5124.0, status);
            check_bist_status(status, 12'h000, 1'b0, "BIST loaded again after rst_n");
            bist_reset_checks = bist_reset_checks + 1;
            $display("bist: %0d checks of rst_n with MBIST current passed", bist_reset_checks);
            tap_reset_tms;
        end
    endtask

    // Reset run
    task automatic next_slot(input integer index, input integer margin, output integer sample);
        integer base;
        begin
            base = entry_field(index, 392, 24);
            sample = adc_done + margin;
            sample = sample + ((base - sample) % data_period + data_period) % data_period;
        end
    endtask

    task automatic shot_now(input integer index, input integer margin);
        integer sample;
        begin
            next_slot(index, margin, sample);
            trigger_at(TRIG_SHOT, sample, 10.0, index);
            wait_shots(shots_done + 1, 40000.0);
        end
    endtask

    // After rst_n: a packet in the first host cycle, a trigger at once, then a shot
    task automatic after_reset(input bit first_is_read, input [11:0] read_address, input [63:0] old_value,
                               input [63:0] new_value, input bit either, input bit with_shot);
        integer first_edge;
        begin
            first_edge = host_edges;
            while (host_edge_ns(first_edge) <= rst_rise) first_edge = first_edge + 1;
            first_edge = first_edge + 2;
            if (first_is_read)
                host_read(read_address, old_value, 64'hFFFF_FFFF_FFFF_FFFF, 1'b0, either, new_value, first_edge);
            else
                host_push({16'h0, 4'h1, 12'h602, 64'hFFFF_0000_0000_0F03}, 20, first_edge);
            #(3.5 * period_ns);
            pulse_trig;
            if (with_shot) begin
                if (first_is_read) host_write(12'h602, 64'd3);
                host_write(12'h600, 64'd1);
                wait_host(300.0);
                derive_zero = 1'b1;
                shot_now(1, 12);
            end else begin
                wait_host(300.0);
                wait_readbacks(5000.0);
            end

            // Read STATUS: the counters start again and the law is loaded
            host_read(12'h604, 64'h0100_0000, 64'h0300_0000, 1'b1, 1'b0, 64'd0, 0);
            wait_host(300.0);
            check_idle;
        end
    endtask

    // rst_n in test mode, where it reaches every domain without its synchronizer
    task automatic test_mode_reset;
        integer sample, first_edge;
        real rise;
        begin
            trst_n = 1'b1;
            tap_state = TLR;
            #150.0;
            tap_ir(IR_SCAN);

            // Release rst_n between the third and fourth edges of a sample: the next one is the first
            sample = adc_done + 6;
            rise = sample_end_ns(sample) - 1.5 * adc_half_ns;
            #(rise - 200.0 - $realtime);
            chip_reset(200.0);

            // Send a packet from the first host_clk cycle after the release
            #1.0;
            first_edge = host_edges;
            while (host_edge_ns(first_edge) <= rst_rise + 5.0) first_edge = first_edge + 1;
            host_ready_edge = first_edge + 1;
            host_push({16'h0, 4'h1, 12'h602, 64'hFFFF_0000_0000_0F03}, 20, first_edge + 1);
            tap_reset_tms;

            // Beamform a shot whose sample numbers start at that sample
            chip_zero = sample + 1;
            host_write(12'h600, 64'd1);
            wait_host(300.0);
            shot_now(1, 12);
            check_idle;
        end
    endtask

    task automatic run_reset_tests;
        integer i, sample, target, edge_index;
        reg [127:0] captured;
        reg ignored;
        reg [63:0] old_row, new_row;
        real when;
        begin
            // rst_n alone in mid-shot, with a write in flight
            next_slot(0, 8, sample);
            trigger_at(TRIG_SHOT, sample, 10.0, 0);
            #3000.0;
            host_write(12'h030, 64'h0123_4567_89AB_CDEF);
            wait (host_left == 10);
            chip_reset(200.0);
            after_reset(1'b0, 0, 0, 0, 0, 1'b1);
            $display("reset: rst_n alone in mid-shot passed");

            // trst_n alone in mid-shot, during an IDCODE shift
            trst_n = 1'b1;
            tap_state = TLR;
            next_slot(1, 8, sample);
            trigger_at(TRIG_SHOT, sample, 10.0, 1);
            tap_step(1'b0, 1'b1, ignored);
            tap_step(1'b1, 1'b1, ignored);
            tap_step(1'b0, 1'b1, ignored);
            for (i = 0; i < 10; i = i + 1) tap_step(1'b0, 1'b1, ignored);
            trst_n = 1'b0;
            tap_state = TLR;
            #200.0;
            trst_n = 1'b1;
            #100.0;
            check_idcode("after trst_n in mid-shift");
            wait_shots(shots_done + 1, 40000.0);
            check_idle;
            $display("reset: trst_n alone in mid-shot passed");

            // Both in mid-shot, with an instruction shift and a packet in flight
            next_slot(1, 8, sample);
            trigger_at(TRIG_SHOT, sample, 10.0, 1);
            #2000.0;
            host_write(12'h031, 64'h0F0F_0F0F_0F0F_0F0F);
            tap_step(1'b1, 1'b1, ignored);
            tap_step(1'b1, 1'b1, ignored);
            tap_step(1'b0, 1'b1, ignored);
            tap_step(1'b0, 1'b0, ignored);
            tap_step(1'b0, 1'b0, ignored);
            trst_n = 1'b0;
            tap_state = TLR;
            chip_reset(200.0);
            trst_n = 1'b1;
            after_reset(1'b0, 0, 0, 0, 0, 1'b1);
            check_idcode("after both resets");
            $display("reset: rst_n and trst_n together passed");

            // rst_n in mid-shot, in each core cycle of an ADC sample crossing
            for (i = 0; i < 7; i = i + 1) begin
                next_slot(1, 8, sample);
                trigger_at(TRIG_SHOT, sample, 10.0, 1);
                target = adc_done + 40;
                wait (adc_done > target);
                when = sample_end[target % RING];
                while ($realtime < when + i * period_ns + 0.5) @(posedge clk);
                #1.0;
                chip_reset(200.0);
                after_reset(1'b0, 0, 0, 0, 0, 1'b1);
            end
            $display("reset: rst_n in mid-shot in each cycle of an ADC sample crossing passed");

            // trst_n, then rst_n, around each edge of an instruction update
            for (i = 0; i < 6; i = i + 1) begin
                trst_n = 1'b1;
                tap_state = TLR;
                #150.0;
                tap_step(1'b0, 1'b1, ignored);
                tap_step(1'b1, 1'b1, ignored);
                tap_step(1'b1, 1'b1, ignored);
                tap_step(1'b0, 1'b1, ignored);
                tap_step(1'b0, 1'b1, ignored);
                tap_step(1'b0, IR_SCAN[0], ignored);
                tap_step(1'b0, IR_SCAN[1], ignored);
                tap_step(1'b0, IR_SCAN[2], ignored);
                tap_step(1'b1, IR_SCAN[3], ignored);
                #5.0;
                tms = 1'b1;
                #45.0;
                tck = 1'b1;
                tap_state = UPDIR;
                if (i >= 1) begin
                    #50.0;
                    tck = 1'b0;
                end
                if (i >= 2) begin
                    #50.0;
                    tms = 1'b0;
                    tck = 1'b1;
                    tap_state = RTI;
                end
                if (i >= 3) #((i - 2) * period_ns);
                trst_n = 1'b0;
                tap_state = TLR;
                #200.0;
                trst_n = 1'b1;
                tck = 1'b0;
                #100.0;
                check_idcode("after trst_n during an instruction update");
                chip_reset(200.0);
                after_reset(1'b0, 0, 0, 0, 0, 1'b1);
            end
            for (i = 0; i < 4; i = i + 1) begin
                if (tap_state == TLR) tap_step(1'b0, 1'b1, ignored);
                tap_step(1'b1, 1'b1, ignored);
                tap_step(1'b1, 1'b1, ignored);
                tap_step(1'b0, 1'b1, ignored);
                tap_step(1'b0, 1'b1, ignored);
                tap_step(1'b0, 1'b1, ignored);
                tap_step(1'b0, 1'b1, ignored);
                tap_step(1'b0, 1'b1, ignored);
                tap_step(1'b1, 1'b1, ignored);
                fork
                    begin
                        tap_step(1'b1, 1'b1, ignored);
                        tap_step(1'b0, 1'b1, ignored);
                    end
                    begin
                        #(40.0 * i);
                        chip_reset(200.0);
                    end
                join
                tap_dr(16, 128'h8001, captured);
                if (captured[15:0] !== 16'h0002)
                    fail($sformatf("BYPASS lost when rst_n met its update (offset %0d ns, read %04h)", 40 * i, captured[15:0]));
                tap_reset_tms;
                after_reset(1'b0, 0, 0, 0, 0, 1'b1);
            end
            $display("reset: resets around instruction updates passed");

            test_mode_reset;
            $display("reset: rst_n in test mode passed");

            // rst_n against the end of a write packet
            // The write is lost before its last nibble, free within four host_clk cycles
            // after the nibble leaves the pins, and done later.
            for (i = 0; i < 24; i = i + 1) begin
                old_row = {32'h5555_0000, 16'h0, i[15:0]};
                new_row = {32'hAAAA_0000, 16'h0, i[15:0]};
                host_write(12'h040 + i, old_row);
                wait_host(400.0);
                target = host_packets + 1;
                host_write(12'h040 + i, new_row);
                wait (host_packets == target && host_sent == (i < 20 ? i + 1 : 20));
                if (i >= 20) begin
                    edge_index = host_last_end;
                    wait (host_edges > edge_index);
                    #(host_delay_ns);
                    case (i)
                        20: #0.0;
                        21: #(2.0 * 40.0);
                        22: #(4.0 * 40.0 + 1.0);
                        default: #(8.0 * 40.0);
                    endcase
                end
                #1.0;
                if (i >= 20)
                    $display("reset: rst_n at %0.3f ns, %0.1f ns after the last nibble of a write",
                             $realtime, $realtime - host_edge_ns(edge_index) - host_delay_ns);
                chip_reset(200.0);
                if (i < 20) after_reset(1'b1, 12'h040 + i, old_row, 64'd0, 1'b0, 1'b0);
                else if (i < 22) after_reset(1'b1, 12'h040 + i, old_row, new_row, 1'b1, 1'b0);
                else after_reset(1'b1, 12'h040 + i, new_row, 64'd0, 1'b0, 1'b0);
            end
            chip_reset(200.0);
            after_reset(1'b1, 12'h040, {32'h5555_0000, 32'h0}, 0, 0, 1'b1);
            $display("reset: rst_n around the end of a host packet passed");
        end
    endtask

    // Watchdog
    initial begin
        #5000000.0;
        fail("watchdog");
    end

    // Main sequence
    initial begin : main
        integer i;
        if (!$value$plusargs("test=%s", test_name)) begin
            $display("BENCH FAIL no +test=NAME given");
            $finish;
        end
        if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.474;
        if ($value$plusargs("cases=%s", case_root)) ;
        if (!$value$plusargs("part=%d", selected_part)) selected_part = 0;
        if ($test$plusargs("trace")) trace = 1'b1;
        if ($test$plusargs("diagnose")) diagnose = 1'b1;
        folder = {case_root, "/", test_name};
        $display("bench: run %s, core clock %0.3f ns, cases in %s", test_name, period_ns, folder);

        // Load the case files over a fill that marks missing words
        for (i = 0; i < 16; i = i + 1) param[i] = {32{1'b1}};
        for (i = 0; i < RING; i = i + 1) adc_samples[i] = {160{1'b1}};
        for (i = 0; i < OPS; i = i + 1) steps[i] = {208{1'b1}};
        for (i = 0; i < ENTRIES; i = i + 1) shot_table[i] = {424{1'b1}};
        for (i = 0; i < EXP_WORDS; i = i + 1) expected_words[i] = {30{1'b1}};
        $readmemh({folder, "/params.hex"}, param);
        $readmemh({folder, "/adc.hex"}, adc_samples);
        $readmemh({folder, "/ops.hex"}, steps);
        $readmemh({folder, "/shots.hex"}, shot_table);
        $readmemh({folder, "/exp.hex"}, expected_words);
        if (param[14] === {32{1'b1}} || param[15] === {32{1'b1}} || param[9] === {32{1'b1}})
            fail({"cannot read params.hex in ", folder});
        if (steps[param[14] - 1][207:204] !== OP_END) fail("ops.hex missing or incomplete");
        if (adc_samples[param[9] - 1] === {160{1'b1}}) fail("adc.hex missing or incomplete");
        if (param[15] > 0 && shot_table[param[15] - 1] === {424{1'b1}}) fail("shots.hex missing or incomplete");

        adc_half_ns = param_ns(0);
        adc_delay_ns = param_ns(1);
        adc_offset_ns = param_ns(2);
        host_offset_ns = param_ns(5);
        host_delay_ns = param_ns(6);
        clk_offset_ns = param_ns(7);
        data_period = param[9];
        latency_max_ns = param[10];
        run_flags = param[11];
        adc_first = $rtoi($ceil((param_ns(3) - adc_offset_ns) / adc_half_ns));
        if (adc_first < 1) adc_first = 1;
        if (adc_first % 2 != param[4]) adc_first = adc_first + 1;
        $display("bench: ADC %0.1f ns, data %0.1f ns after each edge; host data %0.1f ns after host_clk",
                 2.0 * adc_half_ns, adc_delay_ns, host_delay_ns);

        // Pull the reset pins low just after time 0
        // A Verilog asynchronous reset acts only on an edge, and a pin that starts low gives
        // none, so the flops would keep their random start. Real flops reset on the level.
        setup_done = 1'b1;
        #0.001;
        trst_n = 1'b0;
        if (!(run_flags & FLAG_POWER_UP)) rst_n = 1'b0;

        // Reset with the clocks running and a trigger that must be ignored
        if (run_flags & FLAG_POWER_UP) begin
            #(param_ns(8) - 200.0);
            fork
                chip_reset(200.0);
                begin
                    #100.0;
                    pulse_trig;
                end
            join
        end else begin
            #(param_ns(8) - 100.0);
            pulse_trig;
            #70.0;
            rst_n = 1'b1;
        end
        rst_rise = $realtime;
        receiver_on = 1'b1;
        fire_check_on = 1'b1;
        fire_prev = fire;
        $display("bench: reset released");

        if (test_name == "tap") tap_toggling = 1'b1;
        run_program;
        $display("bench: program done, %0d shots checked", shots_done);
        if (run_flags & FLAG_POWER) begin
            $display("FIGURE power_from_ns %0.1f", first_trigger_time);
            $display("FIGURE power_to_ns %0.1f", last_shot_end_time);
        end

        if (test_name == "tap") run_tap_tests;
        if (test_name == "reset") run_reset_tests;
        if (bist_ran) run_bist_reset_tests;
        if (test_name == "requests") report_requests;
        if (run_flags & FLAG_CAPACITY) report_capacity;
        if (run_flags & FLAG_ORIGIN) report_origin;
        if (run_flags & FLAG_STALE) begin
            $display("stale: STATUS.stale checked set in %0d readbacks and clear in %0d, %0d readbacks left open",
                     stale_set_checks, stale_clear_checks, stale_unchecked);
            if (stale_set_checks == 0 || stale_clear_checks == 0)
                fail("the run did not read STATUS.stale both set and clear");
        end
        if (run_flags & FLAG_STALE_LAST) begin
            $display("stale: %0d shots read stale in their last output sample only, %0d of them read back",
                     last_only_shots, last_only_checked);
            if (last_only_checked == 0)
                fail("no shot read stale in its last output sample alone and read the flag back");
        end
        if (readback_split > 0)
            $display("bench: %0d output samples fell inside readback groups", readback_split);
        if (latency_max_ns > 0)
            $display("bench: worst output latency %0.1f ns after the newest input sample", latency_worst);

        #2000.0;
        check_idle;

        // Print the run's figures once it has passed
        if (test_name == "stale_edge") $display("FIGURE stale_checks %0d", stale_set_checks + stale_clear_checks);
        if (test_name == "sticky") $display("FIGURE sticky_checks %0d", stale_set_checks + stale_clear_checks);
        if (test_name == "tap") $display("FIGURE idcode_checks %0d", idcode_checks);
        if (test_name == "requests" && selected_part == 0) begin
            $display("FIGURE readback_meets %0d", meet_refused + meet_shot + meet_end + meet_overflow);
            $display("FIGURE law_checks %0d", law_checks);
            $display("FIGURE write_resets %0d", write_resets);
        end
        if (flood_ran) $display("FIGURE flood_overflows %0d", numbered_overflows);
        $display("BENCH PASS");
        $finish;
    end

endmodule

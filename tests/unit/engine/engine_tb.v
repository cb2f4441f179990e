// Beamforming engine testbench

`timescale 1ns/1ps

module engine_tb;

    parameter TAPS = 3;

    localparam MAX_SAMPLES = 4096;

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;
    integer      edge_count = 0;

    reg          trig = 1'b0;
    reg          sample_valid = 1'b0;
    reg          sample_late = 1'b0;
    reg  [15:0]  sample_count = 16'd0;
    reg  [159:0] sample_code = 160'd0;

    reg          cfg_enable = 1'b0;
    reg  [4:0]   cfg_law_first = 5'd0;
    reg  [4:0]   cfg_law_last = 5'd0;
    reg  [7:0]   cfg_zone_len = 8'd15;
    reg  [7:0]   cfg_ratio = 8'd174;
    reg  [7:0]   cfg_half_adc = 8'd205;
    reg  [159:0] cfg_offset;

    wire         law_rd_req;
    wire [8:0]   law_rd_addr;
    reg  [63:0]  law_rd_data;
    wire         zone_rd_req;
    wire [9:0]   zone_rd_addr;
    reg  [63:0]  zone_rd_data;
    reg          law_written = 1'b0;
    reg  [8:0]   law_written_addr = 9'd0;

    wire         fire_start;
    wire [255:0] tx_setting;
    reg          fire_busy = 1'b0;

    wire         samp_valid;
    wire [15:0]  samp_data;
    wire         tag_valid;
    wire [15:0]  tag_data;
    reg          tag_ready = 1'b1;

    wire [7:0]   stat_shots;
    wire [7:0]   stat_refused;
    wire         stat_ready;
    wire         stat_busy;

    reg          bist_en = 1'b0;
    reg          bist_a_en = 1'b0;
    reg          bist_a_write = 1'b0;
    reg          bist_b_en = 1'b0;
    reg  [8:0]   bist_addr = 9'd0;
    reg          bist_wdata = 1'b0;
    reg  [7:0]   bist_expect = 8'd0;
    reg          bist_check_a = 1'b0;
    reg          bist_check_b = 1'b0;
    wire [7:0]   bist_fail;

    integer      errors = 0;
    integer      seed = 1;
    integer      trigger_driven = 0;

    beam_engine #(
        .TAPS (TAPS)
    ) dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (1'b0),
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
        .law_rd_wait      (1'b0),
        .law_rd_data      (law_rd_data),
        .zone_rd_req      (zone_rd_req),
        .zone_rd_addr     (zone_rd_addr),
        .zone_rd_wait     (1'b0),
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
        .bist_en          (bist_en),
        .bist_a_en        (bist_a_en),
        .bist_a_write     (bist_a_write),
        .bist_b_en        (bist_b_en),
        .bist_addr        (bist_addr),
        .bist_wdata       (bist_wdata),
        .bist_expect      (bist_expect),
        .bist_check_a     (bist_check_a),
        .bist_check_b     (bist_check_b),
        .bist_fail        (bist_fail)
    );

    // Run the core clock
    always #4.237 clk = !clk;

    always @(posedge clk) begin
        edge_count <= edge_count + 1;
    end

    // Stop a run that hangs
    initial begin
        #3000000;
        $display("FAIL: watchdog expired at edge %0d", edge_count);
        $finish;
    end

    // Model the configuration memories, data two cycles after the request
    reg  [63:0]  law_mem  [0:511];
    reg  [63:0]  zone_mem [0:1023];
    reg  [63:0]  law_out;
    reg  [63:0]  zone_out;

    always @(posedge clk) begin
        if (law_rd_req) begin
            law_out <= law_mem[law_rd_addr];
        end
        if (zone_rd_req) begin
            zone_out <= zone_mem[zone_rd_addr];
        end
        law_rd_data  <= law_out;
        zone_rd_data <= zone_out;
    end

    task law_write;
        input [8:0]  address;
        input [63:0] value;
        begin
            @(negedge clk);
            law_mem[address] = value;
            law_written      = 1'b1;
            law_written_addr = address;
            @(negedge clk);
            law_written = 1'b0;
        end
    endtask

    // Deliver ADC samples and keep every code for the reference
    reg  [9:0]   codes      [0:16*MAX_SAMPLES-1];
    integer      taken_edge [0:MAX_SAMPLES-1];
    reg          taken_late [0:MAX_SAMPLES-1];
    reg          sampling = 1'b0;
    integer      interval_min = 6;
    integer      interval_max = 6;
    integer      countdown = 0;
    integer      next_sample = 0;
    integer      channel;
    reg  [9:0]   code;

    always @(posedge clk) begin
        sample_valid <= 1'b0;
        if (sampling) begin
            if (countdown == 0) begin
                for (channel = 0; channel < 16; channel = channel + 1) begin
                    code = $random(seed);
                    codes[channel*MAX_SAMPLES + next_sample] = code;
                    sample_code[10*channel +: 10] <= code;
                end
                sample_valid <= 1'b1;
                sample_count <= next_sample;
                sample_late  <= next_sample % 2;
                next_sample  = next_sample + 1;
                countdown    = interval_min + {$random(seed)} % (interval_max - interval_min + 1) - 1;
            end else begin
                countdown = countdown - 1;
            end
        end
    end

    integer      entry;

    initial begin
        for (entry = 0; entry < MAX_SAMPLES; entry = entry + 1) begin
            taken_edge[entry] = 32'h7fffffff;
        end
    end

    always @(posedge clk) begin
        if (sample_valid) begin
            taken_edge[sample_count] = edge_count;
            taken_late[sample_count] = sample_late;
        end
    end

    // Hold fire_busy for a while after each start
    integer      fire_hold = 40;
    integer      fire_left = 0;

    always @(posedge clk) begin
        if (fire_start) begin
            fire_left = fire_hold;
        end else if (fire_left > 0) begin
            fire_left = fire_left - 1;
        end
        fire_busy <= fire_left > 0;
    end

    // Stall the tag handshake now and then, or for long
    reg          tag_hold = 1'b0;

    always @(posedge clk) begin
        tag_ready <= !tag_hold && ({$random(seed)} % 4) != 0;
    end

    // Compute the coefficient table from the Lagrange rule
    integer      coef_table [0:16*TAPS-1];
    integer      phase_index;
    integer      node;
    integer      other;
    reg  signed [63:0] numerator;
    reg  signed [63:0] denominator;
    reg  signed [63:0] magnitude;

    initial begin
        for (phase_index = 0; phase_index < 16; phase_index = phase_index + 1) begin
            for (node = 0; node < TAPS; node = node + 1) begin
                numerator   = 256;
                denominator = 1;
                for (other = 0; other < TAPS; other = other + 1) begin
                    if (other != node) begin
                        numerator   = numerator * (8*TAPS - phase_index - 16*other);
                        denominator = denominator * 16 * (node - other);
                    end
                end
                if (denominator < 0) begin
                    numerator   = -numerator;
                    denominator = -denominator;
                end
                magnitude = ((numerator < 0 ? -numerator : numerator) * 2 + denominator) / (2 * denominator);
                coef_table[phase_index*TAPS + node] = numerator < 0 ? -magnitude : magnitude;
            end
        end
    end

    // Follow each shot and compare with the interface formulas
    integer      shot_state = 0;
    integer      shots_seen = 0;
    integer      expected_law = 0;
    integer      expected_shots = 0;
    integer      expected_refused = 0;
    integer      refused_seen = 0;
    integer      record_length = 0;
    integer      outputs = 0;
    integer      trigger_edge = 0;
    integer      saturated = 0;
    integer      zeros = 0;
    integer      latency = 0;
    integer      latency_min = 1000000;
    integer      latency_max = 0;
    integer      timing_output_edge = 0;
    integer      last_output_edge = 0;
    integer      timing_from = 16;
    reg  [63:0]  shot_law   [0:15];
    reg  [63:0]  shot_zone  [0:31];
    reg  [19:0]  position   [0:15];
    integer      origin_sample;
    integer      origin_phase;
    integer      origin_cycles;
    integer      law_of_shot;
    integer      word;

    task expect_origin;
        integer seen;
        integer last;
        begin
            seen = trigger_edge + 3;
            last = next_sample - 1;
            while (last > 0 && taken_edge[last] > seen) begin
                last = last - 1;
            end
            origin_sample = last;
            origin_cycles = seen - taken_edge[last];
            if (origin_cycles > 31) begin
                origin_cycles = 31;
            end
            origin_phase = (origin_cycles * cfg_ratio + (taken_late[last] ? cfg_half_adc : 0) + 32) >>> 6;
        end
    endtask

    task reference_output;
        input  integer           index;
        output reg signed [63:0] value;
        integer zone;
        integer lane_channel;
        integer tap;
        integer sample_number;
        integer phase_value;
        integer offset_value;
        integer weight_value;
        integer gain_value;
        integer increment;
        integer code_value;
        integer newest;
        reg signed [63:0] filter;
        reg signed [63:0] total;
        reg [3:0] field;
        begin
            zone   = index / record_length;
            total  = 0;
            newest = 0;
            for (lane_channel = 0; lane_channel < 16; lane_channel = lane_channel + 1) begin
                field         = shot_zone[zone][4*lane_channel +: 4];
                sample_number = position[lane_channel][19:4];
                if (sample_number > newest) begin
                    newest = sample_number;
                end
                phase_value   = position[lane_channel][3:0];
                offset_value  = cfg_offset[10*lane_channel +: 10];
                weight_value  = shot_law[4 + lane_channel/2][32*(lane_channel%2) + 16 +: 8];
                increment     = field[2] ? field[2:0] - 8 : field[2:0];
                filter        = 128;
                for (tap = 0; tap < TAPS; tap = tap + 1) begin
                    code_value = codes[lane_channel*MAX_SAMPLES + sample_number - tap];
                    filter     = filter + coef_table[phase_value*TAPS + tap] * (code_value - offset_value);
                end
                filter = filter >>> 8;
                if (field[3]) begin
                    total = total + filter * weight_value;
                end
                position[lane_channel] = position[lane_channel] + 16 + increment;
            end
            latency = edge_count - taken_edge[newest];
            if (latency < latency_min) begin
                latency_min = latency;
            end
            if (latency > latency_max) begin
                latency_max = latency;
            end
            gain_value = shot_law[12 + zone/8][8*(zone%8) +: 8];
            value = (total * gain_value + 2048) >>> 12;
            if (value > 32767) begin
                value = 32767;
            end
            if (value < -32768) begin
                value = -32768;
            end
        end
    endtask

    always @(posedge clk) begin
        if (fire_start) begin
            trigger_edge = trigger_driven;
            law_of_shot  = expected_law;
            for (word = 0; word < 16; word = word + 1) begin
                shot_law[word] = law_mem[{law_of_shot[4:0], word[3:0]}];
            end
            for (word = 0; word < 32; word = word + 1) begin
                shot_zone[word] = zone_mem[{law_of_shot[4:0], word[4:0]}];
            end
            if (tx_setting !== {shot_law[3], shot_law[2], shot_law[1], shot_law[0]}) begin
                $display("FAIL: tx_setting does not hold law %0d", law_of_shot);
                errors = errors + 1;
            end
            if (edge_count != trigger_edge + 4) begin
                $display("FAIL: fire_start seen at edge %0d, trigger driven at edge %0d", edge_count, trigger_edge);
                errors = errors + 1;
            end
            expected_shots = expected_shots + 1;
            record_length  = ((cfg_zone_len < 3) ? 3 : cfg_zone_len) + 1;
        end
    end

    always @(posedge clk) begin
        if (tag_valid && tag_ready) begin
            case (tag_data[15:12])
                4'h1: begin
                    expect_origin;
                    if (shot_state != 0) begin
                        $display("FAIL: shot word inside a shot");
                        errors = errors + 1;
                    end
                    if (tag_data[11:7] !== law_of_shot || tag_data[6:0] !== origin_phase[6:0]) begin
                        $display("FAIL: shot word %h, expected law %0d phase %0d (n %0d)", tag_data, law_of_shot, origin_phase, origin_cycles);
                        errors = errors + 1;
                    end
                    shot_state = 1;
                end
                4'h6: begin
                    if (shot_state != 1) begin
                        $display("FAIL: shot sample word out of order");
                        errors = errors + 1;
                    end
                    if (tag_data[11:0] !== origin_sample[11:0]) begin
                        $display("FAIL: shot sample word %h, expected sample %0d", tag_data, origin_sample);
                        errors = errors + 1;
                    end
                    for (word = 0; word < 16; word = word + 1) begin
                        position[word] = 16*origin_sample + origin_phase + shot_law[4 + word/2][32*(word%2) +: 16];
                    end
                    outputs    = 0;
                    saturated  = 0;
                    zeros      = 0;
                    shot_state = 2;
                    $display("shot %0d: law %0d, sample %0d, n %0d, phase %0d, %0d output samples",
                             shots_seen, law_of_shot, origin_sample, origin_cycles, origin_phase, 32*record_length);
                end
                4'h2: begin
                    if (shot_state != 2 || outputs != 32*record_length) begin
                        $display("FAIL: shot end after %0d of %0d output samples", outputs, 32*record_length);
                        errors = errors + 1;
                    end
                    if (tag_data[11:0] !== (32*record_length) % 4096) begin
                        $display("FAIL: shot end word %h", tag_data);
                        errors = errors + 1;
                    end
                    $display("shot %0d ended: %0d output samples, %0d saturated, %0d zero",
                             shots_seen, outputs, saturated, zeros);
                    shot_state = 0;
                    shots_seen = shots_seen + 1;
                end
                4'h3: begin
                    refused_seen = refused_seen + 1;
                    if (tag_data[11:0] !== refused_seen) begin
                        $display("FAIL: refused word %h, expected count %0d", tag_data, refused_seen);
                        errors = errors + 1;
                    end
                end
                default: begin
                    $display("FAIL: unknown tagged word %h", tag_data);
                    errors = errors + 1;
                end
            endcase
        end
    end

    reg signed [63:0] expected_output;

    always @(posedge clk) begin
        if (samp_valid) begin
            if (shot_state != 2) begin
                $display("FAIL: output sample outside a record");
                errors = errors + 1;
            end else begin
                reference_output(outputs, expected_output);
                if ($signed(samp_data) !== expected_output) begin
                    $display("FAIL: output %0d is %0d, expected %0d", outputs, $signed(samp_data), expected_output);
                    errors = errors + 1;
                end
                if (expected_output == 32767 || expected_output == -32768) begin
                    saturated = saturated + 1;
                end
                if (expected_output == 0) begin
                    zeros = zeros + 1;
                end
                if (outputs == timing_from) begin
                    timing_output_edge = edge_count;
                end
                last_output_edge = edge_count;
                outputs = outputs + 1;
            end
        end
    end

    // Flag a read of a word whose write is still held
    genvar memory;
    generate
        for (memory = 0; memory < 8; memory = memory + 1) begin : g_watch
            wire       read_en      = dut.u_delay[memory].read_en;
            wire [8:0] read_addr    = dut.u_delay[memory].read_addr;
            wire [8:0] far_addr     = dut.u_delay[memory].far_addr;
            wire       pending_low  = dut.u_delay[memory].u_line.pending_low;
            wire       pending_high = dut.u_delay[memory].u_line.pending_high;
            wire [7:0] held_sample  = dut.u_delay[memory].u_line.write_sample;

            always @(posedge clk) begin
                if (read_en) begin
                    if ((pending_low && read_addr == {1'b0, held_sample})
                        || (pending_high && read_addr == {1'b1, held_sample})) begin
                        $display("FAIL: memory %0d read address %h while its write is held", memory, read_addr);
                        errors = errors + 1;
                    end
                    if (TAPS > 3 && ((pending_low && far_addr == {1'b0, held_sample})
                        || (pending_high && far_addr == {1'b1, held_sample}))) begin
                        $display("FAIL: memory %0d far read %h while its write is held", memory, far_addr);
                        errors = errors + 1;
                    end
                end
            end
        end
    endgenerate

    // Flag an issue of a channel whose newest sample is not written yet.
    // The sample number counts the carry still on its way to the high part.
    genvar watched;
    generate
        for (watched = 0; watched < 16; watched = watched + 1) begin : g_issue_watch
            wire [15:0] newest = {dut.u_track[watched].u_tracker.position_high,
                                  dut.u_track[watched].u_tracker.position_low[9:4]}
                                 + {dut.u_track[watched].u_tracker.carry, 6'd0};

            always @(posedge clk) begin
                if (dut.u_sched.issue && dut.u_sched.issue_mask[watched]
                    && dut.write_pointer - newest >= 16'h8000) begin
                    $display("FAIL: channel %0d issued for sample %0d with the write pointer at %0d",
                             watched, newest, dut.write_pointer);
                    errors = errors + 1;
                end
            end

            // Drop the hold of ready after the start, for +no_start_hold
            initial begin
                if ($test$plusargs("no_start_hold")) begin
                    force dut.u_track[watched].u_tracker.started = 1'b0;
                end
            end
        end
    endgenerate

    // Delay the trackers' ready on its way to the scheduler by 1 to 3 cycles, for +ready_delay
    integer      ready_delay = 0;
    reg  [15:0]  ready_late [0:2];
    wire [15:0]  ready_seen = (ready_delay == 1) ? ready_late[0] : (ready_delay == 2) ? ready_late[1] : ready_late[2];
    wire         waiting_late = |(dut.u_sched.issue_mask & ~ready_seen);

    always @(posedge clk) begin
        ready_late[0] <= dut.ready;
        ready_late[1] <= ready_late[0];
        ready_late[2] <= ready_late[1];
    end

    // Drive a trigger pulse from a clock edge
    task pulse_trigger;
        begin
            @(negedge clk);
            trigger_driven = edge_count - 1;
            trig = 1'b1;
            repeat (4) @(negedge clk);
            trig = 1'b0;
            repeat (3) @(negedge clk);
        end
    endtask

    task wait_ready;
        integer limit;
        begin
            limit = 0;
            while (!stat_ready && limit < 100000) begin
                @(negedge clk);
                limit = limit + 1;
            end
            if (!stat_ready) begin
                $display("FAIL: engine never ready");
                errors = errors + 1;
            end
        end
    endtask

    task wait_shot_end;
        integer target;
        begin
            target = shots_seen + 1;
            while (shots_seen < target) begin
                @(negedge clk);
            end
        end
    endtask

    // Fill the law and zone memories with random values
    integer address;
    integer lane_index;
    reg [63:0] random_word;

    task fill_law;
        input integer law;
        input integer rx_spread;
        input integer rx_base;
        begin
            for (word = 0; word < 16; word = word + 1) begin
                random_word = {$random(seed), $random(seed)};
                if (word >= 4 && word < 12) begin
                    random_word[31:24] = 8'd0;
                    random_word[63:56] = 8'd0;
                    random_word[15:0]  = rx_base + {$random(seed)} % rx_spread;
                    random_word[47:32] = rx_base + {$random(seed)} % rx_spread;
                end
                law_mem[{law[4:0], word[3:0]}] = random_word;
            end
            for (word = 0; word < 32; word = word + 1) begin
                zone_mem[{law[4:0], word[4:0]}] = {$random(seed), $random(seed)};
            end
        end
    endtask

    task fill_offsets;
        begin
            for (lane_index = 0; lane_index < 16; lane_index = lane_index + 1) begin
                cfg_offset[10*lane_index +: 10] = 312 + {$random(seed)} % 400;
            end
        end
    endtask

    initial begin
        for (address = 0; address < 512; address = address + 1) begin
            law_mem[address] = 64'd0;
        end
        for (address = 0; address < 1024; address = address + 1) begin
            zone_mem[address] = 64'd0;
        end
    end

    task start_engine;
        begin
            fill_offsets;
            repeat (5) @(negedge clk);
            rst_n = 1'b1;
            sampling = 1'b1;
        end
    endtask

    // Several shots through the law sequence, with refused triggers and writes that meet
    task run_shots;
        begin
            $display("test shots: TAPS=%0d", TAPS);
            fill_law(30, 16*24, 0);
            fill_law(31, 16*24, 0);
            cfg_law_first = 30;
            cfg_law_last  = 31;
            cfg_zone_len  = 1;
            interval_min  = 5;
            interval_max  = 7;
            start_engine;
            repeat (400) @(negedge clk);
            wait_ready;
            cfg_enable   = 1'b1;
            expected_law = 30;

            $display("shot with tags held back, a refused trigger and a write to the law being played");
            tag_hold = 1'b1;
            pulse_trigger;
            repeat (300) @(negedge clk);
            tag_hold = 1'b0;
            law_write({5'd30, 4'd5}, {$random(seed), $random(seed)} & 64'h00ff01ff00ff01ff);
            zone_mem[{5'd30, 5'd31}] = {$random(seed), $random(seed)};
            shot_zone[31] = zone_mem[{5'd30, 5'd31}];
            zone_mem[{5'd30, 5'd0}] = {$random(seed), $random(seed)};
            cfg_zone_len  = 9;
            pulse_trigger;
            expected_refused = expected_refused + 1;
            wait_shot_end;

            $display("trigger seen in the cycle of a write to the loaded law");
            wait_ready;
            fork
                pulse_trigger;
                begin
                    repeat (2) @(negedge clk);
                    law_write({5'd31, 4'd7}, law_mem[{5'd31, 4'd7}] ^ 64'h0000_0001_0000_0003);
                end
            join
            expected_refused = expected_refused + 1;
            if (stat_busy) begin
                $display("FAIL: shot started on a trigger that met a law write");
                errors = errors + 1;
            end

            $display("silent trigger with enable at 0");
            wait_ready;
            cfg_enable = 1'b0;
            pulse_trigger;
            cfg_enable = 1'b1;

            $display("write to the loaded law, then a trigger during the reload, with low offsets");
            for (lane_index = 0; lane_index < 16; lane_index = lane_index + 1) begin
                cfg_offset[10*lane_index +: 10] = {$random(seed)} % 40;
            end
            law_write({5'd31, 4'd6}, {$random(seed), $random(seed)} & 64'h00ff01ff00ff01ff);
            #1;
            if (stat_ready) begin
                $display("FAIL: ready stays 1 after a write to the loaded law");
                errors = errors + 1;
            end
            pulse_trigger;
            expected_refused = expected_refused + 1;
            wait_ready;
            cfg_zone_len = 4;
            expected_law = 31;
            pulse_trigger;
            repeat (40) @(negedge clk);
            cfg_law_first = 7;
            cfg_law_last  = 5;
            cfg_zone_len  = 9;
            wait_shot_end;
            repeat (5) @(negedge clk);
            cfg_law_first = 30;
            cfg_law_last  = 31;

            $display("shot after a pause in the samples, firing longer than the record, with high offsets");
            for (lane_index = 0; lane_index < 16; lane_index = lane_index + 1) begin
                cfg_offset[10*lane_index +: 10] = 1023 - {$random(seed)} % 40;
            end
            wait_ready;
            cfg_zone_len = 3;
            fire_hold    = 2500;
            expected_law = 30;
            sampling     = 1'b0;
            repeat (40) @(negedge clk);
            pulse_trigger;
            sampling     = 1'b1;
            wait_shot_end;
            repeat (20) @(negedge clk);
            if (!fire_busy || stat_ready || !stat_busy) begin
                $display("FAIL: law reloaded while the elements still fire");
                errors = errors + 1;
            end
            if (tx_setting !== {shot_law[3], shot_law[2], shot_law[1], shot_law[0]}) begin
                $display("FAIL: tx_setting changed before fire_busy fell");
                errors = errors + 1;
            end
            wait_ready;
            if (fire_busy) begin
                $display("FAIL: ready before fire_busy fell");
                errors = errors + 1;
            end
            repeat (10) @(negedge clk);
            if (stat_shots !== expected_shots || stat_refused !== expected_refused || refused_seen != expected_refused) begin
                $display("FAIL: status shots %0d refused %0d, refused words %0d", stat_shots, stat_refused, refused_seen);
                errors = errors + 1;
            end
        end
    endtask

    // One long record with samples every four cycles, so that data is always ready
    task run_throughput;
        real cycles_per_sum;
        begin
            $display("test throughput: TAPS=%0d", TAPS);
            fill_law(0, 16*2, 0);
            cfg_zone_len = 7;
            interval_min = 4;
            interval_max = 4;
            start_engine;
            repeat (300) @(negedge clk);
            wait_ready;
            cfg_enable   = 1'b1;
            expected_law = 0;
            pulse_trigger;
            wait_shot_end;
            cycles_per_sum = (last_output_edge - timing_output_edge) * 1.0 / (outputs - 1 - timing_from);
            $display("FIGURE cycles_per_sum %0.3f over output samples %0d to %0d", cycles_per_sum, timing_from, outputs - 1);
            if (cycles_per_sum > 5.34) begin
                $display("FAIL: %0.3f core cycles per sum, over 5.34", cycles_per_sum);
                errors = errors + 1;
            end
        end
    endtask

    // Channel 8 wants the newest sample right after channel 10 waited for the one before.
    // Both lead the others and step 19/16 of a sample, channel 10 half a sample ahead.
    task run_held;
        begin
            $display("test held: TAPS=%0d", TAPS);
            fill_law(0, 16*4, 0);
            law_mem[{5'd0, 4'd8}][15:0] = 16*12;
            law_mem[{5'd0, 4'd9}][15:0] = 16*12 + 8;
            for (word = 0; word < 32; word = word + 1) begin
                random_word = zone_mem[{5'd0, word[4:0]}];
                for (lane_index = 0; lane_index < 16; lane_index = lane_index + 1) begin
                    random_word[4*lane_index +: 3] = (lane_index == 8 || lane_index == 10) ? 3'd3 : 3'd0;
                end
                zone_mem[{5'd0, word[4:0]}] = random_word;
            end
            cfg_zone_len = 7;
            interval_min = 4;
            interval_max = 6;
            start_engine;
            repeat (300) @(negedge clk);
            wait_ready;
            cfg_enable   = 1'b1;
            expected_law = 0;
            pulse_trigger;
            wait_shot_end;
        end
    endtask

    // Receive delays whose low position bits carry at the start, so that the
    // trackers' high bits are one cycle late when the scheduler starts
    task run_start;
        begin
            $display("test start: TAPS=%0d", TAPS);
            fill_law(0, 16*4, 0);
            for (word = 4; word < 12; word = word + 1) begin
                law_mem[{5'd0, word[3:0]}][15:0]  = 16'd1023;
                law_mem[{5'd0, word[3:0]}][47:32] = 16'd1019;
            end
            cfg_zone_len = 3;
            interval_min = 5;
            interval_max = 6;
            start_engine;
            repeat (300) @(negedge clk);
            wait_ready;
            cfg_enable   = 1'b1;
            expected_law = 0;
            pulse_trigger;
            wait_shot_end;
            wait_ready;
            pulse_trigger;
            wait_shot_end;
        end
    endtask

    // Reset in the middle of a record, then shoot again
    task run_reset;
        begin
            $display("test reset: TAPS=%0d", TAPS);
            fill_law(3, 16*8, 0);
            cfg_law_first = 3;
            cfg_law_last  = 3;
            cfg_zone_len  = 3;
            start_engine;
            repeat (300) @(negedge clk);
            wait_ready;
            cfg_enable   = 1'b1;
            expected_law = 3;
            pulse_trigger;
            while (outputs < 40) begin
                @(negedge clk);
            end
            @(negedge clk);
            rst_n      = 1'b0;
            shot_state = 0;
            repeat (3) @(negedge clk);
            if (samp_valid || tag_valid || stat_busy || stat_shots !== 8'd0) begin
                $display("FAIL: outputs or status still active in reset");
                errors = errors + 1;
            end
            rst_n = 1'b1;
            repeat (300) @(negedge clk);
            if (shots_seen != 0) begin
                $display("FAIL: shot end word after the reset");
                errors = errors + 1;
            end
            wait_ready;
            pulse_trigger;
            wait_shot_end;
        end
    endtask

    // Check that every delay memory reaches its BIST port and comparator
    task run_bist;
        integer step_index;
        begin
            $display("test bist: TAPS=%0d", TAPS);
            start_engine;
            @(negedge clk);
            bist_en      = 1'b1;
            bist_a_en    = 1'b1;
            bist_a_write = 1'b1;
            bist_wdata   = 1'b1;
            bist_addr    = 9'd77;
            @(negedge clk);
            bist_a_write = 1'b0;
            bist_check_a = 1'b1;
            bist_expect  = 8'hff;
            @(negedge clk);
            bist_a_en    = 1'b0;
            bist_check_a = 1'b0;
            bist_b_en    = 1'b1;
            bist_check_b = 1'b1;
            bist_expect  = 8'h0f;
            @(negedge clk);
            bist_b_en    = 1'b0;
            bist_check_b = 1'b0;
            for (step_index = 0; step_index < 4; step_index = step_index + 1) begin
                @(negedge clk);
                if (step_index == 0 && bist_fail !== 8'h00) begin
                    $display("FAIL: bist_fail %b after a good port A read", bist_fail);
                    errors = errors + 1;
                end
                if (step_index == 1 && bist_fail !== 8'hf0) begin
                    $display("FAIL: bist_fail %b after port B reads against a partly wrong background", bist_fail);
                    errors = errors + 1;
                end
            end
            bist_en = 1'b0;
        end
    endtask

    reg [8*16-1:0] test_name;

    initial begin
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "shots";
        end
        if ($value$plusargs("seed=%d", seed)) begin
            $display("seed %0d", seed);
        end
        if ($test$plusargs("early_pointer")) begin
            $display("write pointer forced to advance at sample arrival");
            force dut.write_pointer = dut.arrival_count;
        end
        if ($value$plusargs("ready_delay=%d", ready_delay)) begin
            $display("ready reaches the scheduler %0d cycles late", ready_delay);
            force dut.u_sched.waiting = waiting_late;
        end

        if (test_name == "shots") begin
            run_shots;
        end else if (test_name == "throughput") begin
            run_throughput;
        end else if (test_name == "held") begin
            run_held;
        end else if (test_name == "start") begin
            run_start;
        end else if (test_name == "reset") begin
            run_reset;
        end else if (test_name == "bist") begin
            run_bist;
        end else begin
            $display("FAIL: unknown test %0s", test_name);
            errors = errors + 1;
        end

        repeat (20) @(negedge clk);
        if (shots_seen > 0) begin
            $display("FIGURE arrival_to_output %0d to %0d cycles", latency_min, latency_max);
        end
        if (errors == 0) begin
            $display("PASS: %0s, %0d shots, %0d errors", test_name, shots_seen, errors);
        end else begin
            $display("FAIL: %0s, %0d shots, %0d errors", test_name, shots_seen, errors);
        end
        $finish;
    end

endmodule

// Host write wait behind the engine

`timescale 1ns/1ps

module host_wait_tb;

    localparam real       PERIOD_NS    = 8.474;
    localparam [11:0]     LAW_ADDRESS  = 12'h598;
    localparam [11:0]     ZONE_ADDRESS = 12'h2A0;
    localparam [1:0]      ACCESS       = 2'd1;
    localparam integer    LAW = 0, ZONE = 1;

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

    // Probes, present in both the revision 2 RTL and its mend
    wire        access_pending = dut.u_core.u_cfg_decode.state == ACCESS;
    wire [11:0] access_address = dut.u_core.u_cfg_decode.address;
    wire        law_read       = dut.u_core.u_cfg_decode.law_rd_req;
    wire        zone_read      = dut.u_core.u_cfg_decode.zone_rd_req;
    wire        law_enable     = dut.u_core.u_law.u_macro.A_MEN;
    wire        law_write      = dut.u_core.u_law.u_macro.A_WEN;
    wire [8:0]  law_pins       = dut.u_core.u_law.u_macro.A_ADDR;
    wire [63:0] law_din        = dut.u_core.u_law.u_macro.A_DIN;
    wire        zone_enable    = dut.u_core.u_zone[1].u_sram.u_macro.A_MEN;
    wire        zone_write     = dut.u_core.u_zone[1].u_sram.u_macro.A_WEN;
    wire [8:0]  zone_pins      = dut.u_core.u_zone[1].u_sram.u_macro.A_ADDR;
    wire [63:0] zone_din       = dut.u_core.u_zone[1].u_sram.u_macro.A_DIN;

    integer trials = 4;
    integer first_offset_ps = -25000;
    integer step_ps = 2000;
    integer limit_us = 2000;

    task automatic stop(input string why);
        begin
            $display("host_wait_tb: error %s (at %0.3f ns)", why, $realtime);
            $finish;
        end
    endtask

    // Core clock
    integer  edges = 0;
    realtime edge_time = 0.0;

    initial begin
        #1.0;
        forever begin
            clk = 1'b1;
            #(PERIOD_NS / 2.0);
            clk = 1'b0;
            #(PERIOD_NS / 2.0);
        end
    end

    always @(posedge clk) begin
        edges = edges + 1;
        edge_time = $realtime;
    end

    // ADC link, all codes 0, a sample every five edges
    localparam real ADC_START_NS = 3.0;

    initial begin : adc_link
        integer edge_index;
        edge_index = 0;
        #(ADC_START_NS);
        forever begin
            adc_clk = ~adc_clk;
            #2.0;
            adc_frame = ((edge_index + 1) % 5) == 0;
            edge_index = edge_index + 1;
            #8.0;
        end
    end

    // Host clock
    // A packet may ask for its first edge at a given time. The low phase
    // before that edge is stretched to meet it, so the host side can be
    // placed in steps much finer than its own period.
    realtime host_target = -1.0;

    initial begin : host_clock
        realtime low;
        #11.0;
        forever begin
            host_clk = 1'b1;
            #20.0;
            host_clk = 1'b0;
            low = 20.0;
            if (host_target >= $realtime + 20.0 && host_target < $realtime + 60.0)
                low = host_target - $realtime;
            #(low);
        end
    end

    task automatic send_packet(input [95:0] bits, input integer nibbles, input realtime at,
                               output realtime started);
        integer left;
        begin
            // Wait for the edge asked for, or the next one
            if (at >= 0.0) begin
                if (at < $realtime + 60.0)
                    stop($sformatf("a packet cannot start at %0.3f ns", at));
                host_target = at;
                @(posedge host_clk);
                while ($realtime < at - 0.01) @(posedge host_clk);
                host_target = -1.0;
                if ($realtime > at + 0.01)
                    stop($sformatf("the host clock missed %0.3f ns", at));
            end else begin
                @(posedge host_clk);
            end
            started = $realtime;

            // Drive the nibbles, then one idle cycle
            for (left = nibbles; left > 0; left = left - 1) begin
                #6.0;
                host_valid = 1'b1;
                host_d = bits[4 * left - 1 -: 4];
                @(posedge host_clk);
            end
            #6.0;
            host_valid = 1'b0;
            host_d = 4'd0;
            @(posedge host_clk);
        end
    endtask

    task automatic host_write(input [11:0] address, input [63:0] data, input realtime at,
                              output realtime started);
        send_packet({16'h0000, 4'h1, address, data}, 20, at, started);
    endtask

    task automatic host_read(input [11:0] address);
        realtime started;
        send_packet({80'h0, 4'h2, address}, 4, -1.0, started);
    endtask

    // Trigger
    realtime trig_time = -1.0;

    task automatic trigger_at(input realtime at);
        begin
            #(at - $realtime);
            trig = 1'b1;
            trig_time = $realtime;
            #30.0;
            trig = 1'b0;
        end
    endtask

    // Readbacks from the output link
    reg  [7:0]  rise_byte = 8'd0;
    reg         rise_valid = 1'b0;
    reg  [11:0] readback_address = 12'd0;
    reg  [63:0] readback_data = 64'd0;
    integer     readback_left = 0;
    reg  [63:0] readback_value [0:1];
    reg         readback_seen [0:1];

    always @(posedge out_clk) begin
        rise_byte = out_d;
        rise_valid = out_valid;
    end

    always @(negedge out_clk) begin : readback_decoder
        reg [15:0] word;
        word = {rise_byte, out_d};
        if (rst_n && rise_valid === 1'b1 && out_valid === 1'b0) begin
            if (readback_left > 0) begin
                readback_data = {readback_data[47:0], word};
                readback_left = readback_left - 1;
                if (readback_left == 0 && readback_address == LAW_ADDRESS) begin
                    readback_value[LAW] = readback_data;
                    readback_seen[LAW] = 1'b1;
                end else if (readback_left == 0 && readback_address == ZONE_ADDRESS) begin
                    readback_value[ZONE] = readback_data;
                    readback_seen[ZONE] = 1'b1;
                end
            end else if (word[15:12] == 4'h4) begin
                readback_address = word[11:0];
                readback_left = 4;
            end
        end
    end

    // Watch the host writes, one for each memory
    // Signals are taken in the middle of each cycle, as the memory will
    // sample them at the next rising edge.
    reg  [11:0] watch_address [0:1];
    reg  [63:0] watch_data [0:1];
    reg         watching [0:1];
    integer     pending_edge [0:1];
    realtime    pending_time [0:1];
    reg         met [0:1];
    reg         met_start [0:1];
    integer     wait_cycles [0:1];
    reg         din_right [0:1];
    reg         read_before [0:1];
    realtime    burst_time [0:1];

    task automatic watch(input integer memory, input [11:0] address, input [63:0] data);
        begin
            watch_address[memory] = address;
            watch_data[memory] = data;
            pending_edge[memory] = -1;
            pending_time[memory] = -1.0;
            met[memory] = 1'b0;
            met_start[memory] = 1'b0;
            wait_cycles[memory] = -1;
            din_right[memory] = 1'b0;
            readback_seen[memory] = 1'b0;
            watching[memory] = 1'b1;
        end
    endtask

    initial begin
        watching[LAW] = 1'b0;
        watching[ZONE] = 1'b0;
        read_before[LAW] = 1'b0;
        read_before[ZONE] = 1'b0;
        burst_time[LAW] = -1.0;
        burst_time[ZONE] = -1.0;
    end

    always @(negedge clk) begin : monitor
        integer  memory;
        reg      reading;
        reg      writing;
        reg      pending;
        reg [8:0] pins;
        reg [63:0] din;
        realtime next_time;
        next_time = edge_time + PERIOD_NS;
        for (memory = 0; memory < 2; memory = memory + 1) begin
            reading = (memory == LAW) ? law_read === 1'b1 : zone_read === 1'b1;
            writing = (memory == LAW) ? (law_enable === 1'b1 && law_write === 1'b1)
                                      : (zone_enable === 1'b1 && zone_write === 1'b1);
            pins = (memory == LAW) ? law_pins : zone_pins;
            din = (memory == LAW) ? law_din : zone_din;
            pending = access_pending && access_address == watch_address[memory];

            // Note the first engine read after a trigger
            if (trig_time >= 0.0 && reading && !read_before[memory] && burst_time[memory] < 0.0)
                burst_time[memory] = next_time;

            // Note when the host access is ready, and whether the engine reads then
            if (watching[memory] && pending_edge[memory] < 0 && pending) begin
                pending_edge[memory] = edges + 1;
                pending_time[memory] = next_time;
                met[memory] = reading;
                met_start[memory] = reading && !read_before[memory];
            end

            // Count the cycles to the edge that writes the macro
            if (watching[memory] && writing && pins == watch_address[memory][8:0]) begin
                if (pending_edge[memory] < 0)
                    stop($sformatf("memory %0d written at %03h before the access was pending", memory,
                                   watch_address[memory]));
                wait_cycles[memory] = edges + 1 - pending_edge[memory];
                din_right[memory] = din === watch_data[memory];
                watching[memory] = 1'b0;
            end
            read_before[memory] = reading;
        end
    end

    // Wait for both watched writes to reach their macros
    task automatic wait_written(input realtime limit_ns);
        realtime deadline;
        begin
            deadline = $realtime + limit_ns;
            while ((watching[LAW] || watching[ZONE]) && $realtime < deadline) @(posedge clk);
            if (watching[LAW] || watching[ZONE])
                stop($sformatf("a host write never reached its memory (law %0d, zone %0d)",
                               watching[LAW], watching[ZONE]));
        end
    endtask

    // Read both addresses back through the output link
    task automatic read_back;
        realtime deadline;
        begin
            readback_seen[LAW] = 1'b0;
            readback_seen[ZONE] = 1'b0;
            host_read(ZONE_ADDRESS);
            host_read(LAW_ADDRESS);
            deadline = $realtime + 3000.0;
            while (!(readback_seen[LAW] && readback_seen[ZONE]) && $realtime < deadline) @(posedge clk);
            if (!(readback_seen[LAW] && readback_seen[ZONE]))
                stop("the readbacks did not arrive");
        end
    endtask

    task automatic report(input integer trial, input integer memory, input real offset_ns);
        begin
            $display("result trial=%0d memory=%0d address=%03h offset_ns=%0.3f pending_edge=%0d wait=%0d met=%0d burst_start=%0d din=%0d readback=%0d",
                     trial, memory, watch_address[memory], offset_ns,
                     pending_edge[memory], wait_cycles[memory], met[memory], met_start[memory],
                     din_right[memory], readback_value[memory] === watch_data[memory]);
        end
    endtask

    function automatic realtime next_trigger(input realtime after);
        integer sample;
        begin
            // Place the trigger at the same phase of an ADC sample every shot
            sample = $rtoi((after - ADC_START_NS) / 50.0) + 1;
            next_trigger = ADC_START_NS + 50.0 * sample + 27.0;
        end
    endfunction

    // Watchdog
    initial begin
        #1;
        if ($value$plusargs("limit_us=%d", limit_us)) ;
        #(limit_us * 1000.0);
        stop($sformatf("simulation time limit of %0d us", limit_us));
    end

    // Trials
    initial begin : trials_run
        integer    index;
        integer    trial;
        realtime   started;
        realtime   trigger;
        realtime   access_latency;
        realtime   zone_latency;
        realtime   law_latency;
        real       offset_ns;

        if ($value$plusargs("trials=%d", trials)) ;
        if ($value$plusargs("first_offset_ps=%d", first_offset_ps)) ;
        if ($value$plusargs("step_ps=%d", step_ps)) ;
        $display("host_wait_tb: %0d trials, offsets from %0.3f ns in steps of %0.3f ns", trials,
                 first_offset_ps / 1000.0, step_ps / 1000.0);

        // Reset with every clock running
        // Both resets start high, so that their falling edges reach every
        // asynchronously reset register. trst_n then stays low, as the board
        // pull-down holds it.
        #10.0;
        rst_n = 1'b0;
        trst_n = 1'b0;
        #300.0;
        rst_n = 1'b1;
        repeat (6) @(posedge host_clk);

        // Enable triggers, shortest zones, law 0 for every shot
        host_write(12'h600, 64'd1, -1.0, started);
        host_write(12'h601, 64'd0, -1.0, started);
        host_write(12'h602, 64'd3, -1.0, started);
        for (index = 0; index < 4; index = index + 1)
            host_write(12'h400 + index, 64'd0, -1.0, started);
        for (index = 4; index < 12; index = index + 1)
            host_write(12'h400 + index, 64'h0080_0000_0080_0000, -1.0, started);
        for (index = 12; index < 16; index = index + 1)
            host_write(12'h400 + index, 64'h2020_2020_2020_2020, -1.0, started);
        for (index = 0; index < 32; index = index + 1)
            host_write(index, 64'h8888_8888_8888_8888, -1.0, started);
        $display("host_wait_tb: law 0 and its zone rows written at %0.3f ns", $realtime);
        #1000.0;

        // Measure the latencies with writes that meet no engine read
        watch(ZONE, ZONE_ADDRESS, 64'h2A00_0000_0000_0001);
        host_write(ZONE_ADDRESS, watch_data[ZONE], -1.0, started);
        wait_written(2000.0);
        access_latency = pending_time[ZONE] - started;
        trigger = next_trigger($realtime + 100.0);
        burst_time[ZONE] = -1.0;
        burst_time[LAW] = -1.0;
        trigger_at(trigger);
        #20000.0;
        if (burst_time[ZONE] < 0.0 || burst_time[LAW] < 0.0)
            stop($sformatf("the engine read no zone row (%0.3f ns) or law word (%0.3f ns) after the trigger at %0.3f ns",
                           burst_time[ZONE], burst_time[LAW], trigger));
        zone_latency = burst_time[ZONE] - trigger;
        law_latency = burst_time[LAW] - trigger;
        watch(LAW, LAW_ADDRESS, 64'h5980_0000_0000_0001);
        host_write(LAW_ADDRESS, watch_data[LAW], -1.0, started);
        wait_written(2000.0);
        read_back;
        report(0, ZONE, 0.0);
        report(0, LAW, 0.0);
        $display("host_wait_tb: calibration: packet start to pending access %0.3f ns, trigger to zone read %0.3f ns, trigger to law load %0.3f ns",
                 access_latency, zone_latency, law_latency);

        // Sweep the host writes across the engine's read bursts
        for (trial = 1; trial <= trials; trial = trial + 1) begin
            offset_ns = (first_offset_ps + (trial - 1) * step_ps) / 1000.0;
            trigger = next_trigger($realtime + 1500.0);
            burst_time[ZONE] = -1.0;
            burst_time[LAW] = -1.0;
            trig_time = -1.0;
            // Aim the zone write at the row reads of the trigger, the law write at the law load after the shot
            watch(ZONE, ZONE_ADDRESS, {16'h2A00, 16'(trial), 32'h0F0F_0000 + trial});
            fork
                host_write(ZONE_ADDRESS, watch_data[ZONE], trigger + zone_latency - access_latency + offset_ns,
                           started);
                trigger_at(trigger);
            join
            watch(LAW, LAW_ADDRESS, {16'h5980, 16'(trial), 32'hF0F0_0000 + trial});
            host_write(LAW_ADDRESS, watch_data[LAW], trigger + law_latency - access_latency + offset_ns,
                       started);
            // Check the shot ran, then read both words back
            wait_written(3000.0);
            #500.0;
            if (burst_time[ZONE] < 0.0 || burst_time[LAW] < 0.0)
                stop($sformatf("trial %0d: the engine read no zone row or law word after the trigger", trial));
            read_back;
            report(trial, ZONE, offset_ns);
            report(trial, LAW, offset_ns);
        end

        $display("host_wait_tb: done at %0.3f ns", $realtime);
        $finish;
    end

endmodule

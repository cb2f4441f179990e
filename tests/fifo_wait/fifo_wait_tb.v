// Output FIFO wait of tagged words

`timescale 1ns/1ps

module fifo_wait_tb;

    localparam real PERIOD_NS = 8.474;
    localparam real HOST_NS   = 40.0;
    localparam integer ACCEPTED = 0, REFUSED = 1, ALONE = 2;
    localparam [3:0] KIND_SHOT = 4'h1, KIND_REFUSED = 4'h3, KIND_READBACK = 4'h4;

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

    // Probes, present in the RTL before and after the output FIFO mend
    wire        fifo_write  = dut.u_core.u_out_fifo.write;
    wire [16:0] fifo_entry  = dut.u_core.u_out_fifo.write_entry;
    wire        fifo_full   = dut.u_core.u_out_fifo.full;
    wire        tag_valid   = dut.u_core.u_out_fifo.tag_valid;
    wire        tag_taken   = dut.u_core.u_out_fifo.tag_taken;
    wire        rb_valid    = dut.u_core.u_out_fifo.rb_valid;
    wire        rb_taken    = dut.u_core.u_out_fifo.rb_taken;
    wire        samp_valid  = dut.u_core.u_out_fifo.samp_valid;
    wire [3:0]  host_gray   = dut.u_core.u_host_link.write_gray;
    wire        chip_ready  = dut.u_core.stat_ready;
    wire        chip_busy   = dut.u_core.stat_busy;

    integer accepted_trials = 3;
    integer refused_trials = 3;
    integer alone_trials = 3;
    integer first_offset_ps = 0;
    integer step_ps = 3000;
    integer shot_zone_len = 3;
    integer run_zone_len = 255;
    integer limit_us = 2000;

    task automatic stop(input string why);
        begin
            $display("fifo_wait_tb: error %s (at %0.3f ns)", why, $realtime);
            $finish;
        end
    endtask

    // Core clock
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

    always @(posedge clk) edge_time = $realtime;

    // ADC link, all codes 0, a sample every five edges
    initial begin : adc_link
        integer edge_index;
        edge_index = 0;
        #3.0;
        forever begin
            adc_clk = ~adc_clk;
            #2.0;
            adc_frame = ((edge_index + 1) % 5) == 0;
            edge_index = edge_index + 1;
            #8.0;
        end
    end

    // Host clock
    realtime host_edge_time = 0.0;

    initial begin
        #11.0;
        forever begin
            host_clk = 1'b1;
            host_edge_time = $realtime;
            #(HOST_NS / 2.0);
            host_clk = 1'b0;
            #(HOST_NS / 2.0);
        end
    end

    // Host packets
    event       last_nibble_taken;
    reg         read_watch = 1'b0;
    reg  [11:0] read_address = 12'd0;
    realtime    read_taken = -1.0;

    task automatic send_packet(input [95:0] bits, input integer nibbles);
        integer left;
        begin
            @(posedge host_clk);
            for (left = nibbles; left > 0; left = left - 1) begin
                #6.0;
                host_valid = 1'b1;
                host_d = bits[4 * left - 1 -: 4];
                @(posedge host_clk);
            end
            if (read_watch)
                read_taken = $realtime;
            -> last_nibble_taken;
            #6.0;
            host_valid = 1'b0;
            host_d = 4'd0;
            @(posedge host_clk);
        end
    endtask

    task automatic host_write(input [11:0] address, input [63:0] data);
        send_packet({16'h0000, 4'h1, address, data}, 20);
    endtask

    // Readback under watch
    realtime    read_crossed = -1.0;
    realtime    read_header = -1.0;
    realtime    read_fourth = -1.0;
    reg         read_room = 1'b1;
    integer     read_met_tag = 0;
    integer     readback_words = 0;
    reg  [3:0]  gray_seen = 4'd0;

    task automatic host_read(input [11:0] address);
        begin
            read_address = address;
            read_taken = -1.0;
            read_crossed = -1.0;
            read_header = -1.0;
            read_fourth = -1.0;
            read_room = 1'b1;
            read_met_tag = 0;
            read_watch = 1'b1;
            send_packet({80'h0, 4'h2, address}, 4);
        end
    endtask

    // Note the host_clk edge that hands the read to the core
    always @(negedge host_clk) begin
        if (read_watch && read_taken >= 0.0 && read_crossed < 0.0 && host_gray !== gray_seen
            && host_edge_time > read_taken)
            read_crossed = host_edge_time;
        gray_seen = host_gray;
    end

    // Trigger under watch
    reg         trig_watch = 1'b0;
    realtime    trig_time = -1.0;
    realtime    trig_written = -1.0;
    reg  [3:0]  trig_kind = 4'd0;
    integer     trig_stage = -2;
    integer     trig_blocked = 0;

    task automatic pulse_trig;
        begin
            trig_time = $realtime;
            trig_written = -1.0;
            trig_kind = 4'd0;
            trig_stage = -2;
            trig_blocked = 0;
            trig_watch = 1'b1;
            trig = 1'b1;
            #30.0;
            trig = 1'b0;
        end
    endtask

    // Watch the FIFO write port
    // Signals are taken in the middle of each cycle, as the FIFO will
    // sample them at the next rising edge.
    integer samples_written = 0;

    always @(negedge clk) begin : monitor
        realtime next_edge;
        reg      tag_write;
        next_edge = edge_time + PERIOD_NS;
        tag_write = fifo_write === 1'b1 && fifo_entry[16] === 1'b1;

        if (fifo_write === 1'b1 && fifo_entry[16] === 1'b0)
            samples_written = samples_written + 1;

        // Note where the readback stands when the trigger's word is ready
        if (trig_watch && trig_stage == -2 && tag_valid === 1'b1)
            trig_stage = (rb_valid === 1'b1) ? readback_words : -1;
        if (trig_watch && tag_valid === 1'b1 && tag_taken !== 1'b1 && rb_valid === 1'b1)
            trig_blocked = trig_blocked + 1;

        // Time the trigger's shot or refused word
        if (trig_watch && tag_taken === 1'b1 && tag_write
            && (fifo_entry[15:12] == KIND_SHOT || fifo_entry[15:12] == KIND_REFUSED)) begin
            trig_written = next_edge;
            trig_kind = fifo_entry[15:12];
            trig_watch = 1'b0;
        end

        // Time the readback words
        if (rb_valid !== 1'b1)
            readback_words = 0;
        if (read_watch && rb_valid === 1'b1 && readback_words == 0 && tag_valid === 1'b1)
            read_met_tag = read_met_tag + 1;
        if (read_watch && read_taken >= 0.0 && fifo_full === 1'b1)
            read_room = 1'b0;
        if (tag_taken === 1'b1 && tag_write && readback_words > 0)
            stop($sformatf("tagged word %04h between a readback header and its fourth data word",
                           fifo_entry[15:0]));
        if (rb_taken === 1'b1) begin
            if (fifo_write !== 1'b1 || fifo_entry[16] !== 1'b1)
                stop("a readback word was taken but not written as a tagged word");
            if (readback_words == 0 && fifo_entry[15:0] !== {KIND_READBACK, read_address})
                stop($sformatf("readback header %04h, expected %01h%03h", fifo_entry[15:0],
                               KIND_READBACK, read_address));
            if (read_watch && readback_words == 0)
                read_header = next_edge;
            readback_words = readback_words + 1;
            if (read_watch && readback_words == 5) begin
                read_fourth = next_edge;
                read_watch = 1'b0;
            end
        end
    end

    // Wait for the watched words, then report them
    task automatic wait_done(input realtime limit_ns);
        realtime deadline;
        begin
            deadline = $realtime + limit_ns;
            while ((read_watch || trig_watch) && $realtime < deadline) @(posedge clk);
            if (read_watch)
                stop($sformatf("the readback of %03h did not enter the FIFO", read_address));
            if (trig_watch)
                stop("the trigger's word did not enter the FIFO");
        end
    endtask

    task automatic report_trigger(input integer sweep, input integer trial, input real offset_ns);
        $display("trigger sweep=%0d trial=%0d offset_ns=%0.3f kind=%0d latency_ns=%0.3f stage=%0d blocked=%0d",
                 sweep, trial, offset_ns, trig_kind, trig_written - trig_time, trig_stage, trig_blocked);
    endtask

    task automatic report_read(input integer sweep, input integer trial, input real offset_ns);
        $display("readback sweep=%0d trial=%0d address=%03h offset_ns=%0.3f host_ns=%0.3f header_ns=%0.3f fourth_ns=%0.3f room=%0d met_tag=%0d",
                 sweep, trial, read_address, offset_ns, read_crossed - read_taken,
                 read_header - read_crossed, read_fourth - read_crossed, read_room, read_met_tag);
    endtask

    // Cycle the reads through a register, a zone row and a law word
    function automatic [11:0] read_target(input integer trial);
        case (trial % 3)
            0:       read_target = 12'h604;
            1:       read_target = 12'h005;
            default: read_target = 12'h407;
        endcase
    endfunction

    task automatic wait_ready(input realtime limit_ns);
        realtime deadline;
        begin
            deadline = $realtime + limit_ns;
            while (chip_ready !== 1'b1 && $realtime < deadline) @(posedge clk);
            if (chip_ready !== 1'b1)
                stop("the chip did not become ready for a trigger");
        end
    endtask

    // Start a long shot, and wait for its first output samples
    integer shot_start_samples = 0;

    task automatic start_run;
        realtime deadline;
        begin
            wait_ready(20000.0);
            pulse_trig;
            trig_watch = 1'b0;
            shot_start_samples = samples_written;
            deadline = $realtime + 20000.0;
            while (samples_written < shot_start_samples + 4 && $realtime < deadline) @(posedge clk);
            if (samples_written < shot_start_samples + 4)
                stop("the shot sent no output samples");
        end
    endtask

    // Watchdog
    initial begin
        #1;
        if ($value$plusargs("limit_us=%d", limit_us)) ;
        #(limit_us * 1000.0);
        stop($sformatf("simulation time limit of %0d us", limit_us));
    end

    // Sweeps
    initial begin : sweeps
        integer index;
        integer trial;
        integer gap;
        integer shot_samples;
        real    offset_ns;

        if ($value$plusargs("accepted_trials=%d", accepted_trials)) ;
        if ($value$plusargs("refused_trials=%d", refused_trials)) ;
        if ($value$plusargs("alone_trials=%d", alone_trials)) ;
        if ($value$plusargs("first_offset_ps=%d", first_offset_ps)) ;
        if ($value$plusargs("step_ps=%d", step_ps)) ;
        if ($value$plusargs("shot_zone_len=%d", shot_zone_len)) ;
        if ($value$plusargs("run_zone_len=%d", run_zone_len)) ;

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

        // Enable triggers, law 0 for every shot, no firing
        host_write(12'h600, 64'd1);
        host_write(12'h601, 64'd0);
        host_write(12'h602, shot_zone_len);
        for (index = 0; index < 4; index = index + 1)
            host_write(12'h400 + index, 64'd0);
        for (index = 4; index < 12; index = index + 1)
            host_write(12'h400 + index, 64'h0080_0000_0080_0000);
        for (index = 12; index < 16; index = index + 1)
            host_write(12'h400 + index, 64'h2020_2020_2020_2020);
        for (index = 0; index < 32; index = index + 1)
            host_write(index, 64'h8888_8888_8888_8888);
        $display("fifo_wait_tb: law 0 and its zone rows written at %0.3f ns", $realtime);
        #1000.0;

        // Reads alone, at spread host and core clock phases
        $display("fifo_wait_tb: %0d reads alone", alone_trials);
        for (trial = 0; trial < alone_trials; trial = trial + 1) begin
            for (gap = 0; gap < trial % 5; gap = gap + 1) @(posedge host_clk);
            host_read(read_target(trial));
            wait_done(5000.0);
            report_read(ALONE, trial, 0.0);
        end

        // Reads against accepted triggers
        $display("fifo_wait_tb: %0d reads against accepted triggers, ZONE_LEN %0d", accepted_trials,
                 shot_zone_len);
        for (trial = 0; trial < accepted_trials; trial = trial + 1) begin
            offset_ns = (first_offset_ps + (trial / 3) * step_ps) / 1000.0;
            wait_ready(20000.0);
            #100.0;
            fork
                host_read(read_target(trial));
                begin
                    @(last_nibble_taken);
                    #(offset_ns);
                    pulse_trig;
                end
            join
            wait_done(5000.0);
            if (trig_kind != KIND_SHOT)
                stop($sformatf("trial %0d: the trigger was refused", trial));
            report_trigger(ACCEPTED, trial, offset_ns);
            report_read(ACCEPTED, trial, offset_ns);
            if ((trial + 1) % 50 == 0)
                $display("fifo_wait_tb: accepted sweep, %0d of %0d trials done", trial + 1, accepted_trials);
        end

        // Reads against refused triggers in a long shot
        $display("fifo_wait_tb: %0d reads against refused triggers, ZONE_LEN %0d", refused_trials,
                 run_zone_len);
        host_write(12'h602, run_zone_len);
        shot_samples = 32 * (run_zone_len + 1);
        start_run;
        for (trial = 0; trial < refused_trials; trial = trial + 1) begin
            offset_ns = (first_offset_ps + (trial / 3) * step_ps) / 1000.0;

            // Start the next shot before this one runs out of samples
            if (samples_written - shot_start_samples > shot_samples - 60) begin
                while (chip_busy === 1'b1) @(posedge clk);
                start_run;
            end

            fork
                host_read(read_target(trial));
                begin
                    @(last_nibble_taken);
                    #(offset_ns);
                    pulse_trig;
                end
            join
            wait_done(5000.0);
            if (trig_kind != KIND_REFUSED)
                stop($sformatf("trial %0d: the trigger during the shot was not refused", trial));
            if (chip_busy !== 1'b1)
                stop($sformatf("trial %0d: the shot ended during the trial", trial));
            report_trigger(REFUSED, trial, offset_ns);
            report_read(REFUSED, trial, offset_ns);
            if ((trial + 1) % 50 == 0)
                $display("fifo_wait_tb: refused sweep, %0d of %0d trials done", trial + 1, refused_trials);
        end

        $display("fifo_wait_tb: done at %0.3f ns", $realtime);
        $finish;
    end

endmodule

// Host link, packet decoder and registers testbench

`timescale 1ns/1ps

module host_tb;

    localparam real CORE_PERIOD = 8.474;
    localparam real HOST_PERIOD = 40.0;

    reg          clk;
    reg          host_clk;
    reg          rst_n;
    reg          host_valid;
    reg  [3:0]   host_d;

    wire         host_reset_sync;
    wire         core_reset_sync;

    wire         entry_valid;
    wire         entry_end;
    wire         entry_good;
    wire [15:0]  entry_word;
    wire         entry_pop;
    wire         reg_write;
    wire [4:0]   reg_addr;
    wire [15:0]  reg_wdata;
    wire [25:0]  reg_rdata;
    wire         bad_packet;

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

    reg          law_rd_req;
    reg  [8:0]   law_rd_addr;
    wire         law_rd_wait;
    wire [63:0]  law_rd_data;
    reg          zone_rd_req;
    reg  [9:0]   zone_rd_addr;
    wire         zone_rd_wait;
    wire [63:0]  zone_rd_data;
    wire         law_written;
    wire [8:0]   law_written_addr;

    wire         rb_valid;
    wire [15:0]  rb_data;
    reg          rb_ready;

    wire         cfg_enable;
    wire [4:0]   cfg_law_first;
    wire [4:0]   cfg_law_last;
    wire [7:0]   cfg_zone_len;
    wire [7:0]   cfg_ratio;
    wire [7:0]   cfg_half_adc;
    wire [159:0] cfg_offset;

    // Device
    sync_2ff u_host_reset (.clk(host_clk), .rst_n(rst_n), .d(1'b1), .q(host_reset_sync));
    sync_2ff u_core_reset (.clk(clk), .rst_n(rst_n), .d(1'b1), .q(core_reset_sync));

    host_link u_link (
        .host_clk    (host_clk),
        .host_rst_n  (host_reset_sync),
        .host_valid  (host_valid),
        .host_d      (host_d),
        .clk         (clk),
        .rst_n       (core_reset_sync),
        .scan_en     (1'b0),
        .pop         (entry_pop),
        .entry_valid (entry_valid),
        .entry_end   (entry_end),
        .entry_good  (entry_good),
        .entry_word  (entry_word)
    );

    cfg_decode u_decode (
        .clk (clk), .rst_n (core_reset_sync),
        .entry_valid (entry_valid), .entry_end (entry_end), .entry_good (entry_good),
        .entry_word (entry_word), .entry_pop (entry_pop),
        .reg_write (reg_write), .reg_addr (reg_addr), .reg_wdata (reg_wdata), .reg_rdata (reg_rdata),
        .bad_packet (bad_packet),
        .law_en (law_en), .law_write (law_write), .law_addr (law_addr), .law_wdata (law_wdata),
        .law_rdata (law_rdata),
        .zone_en (zone_en), .zone_write (zone_write), .zone_addr (zone_addr), .zone_wdata (zone_wdata),
        .zone0_rdata (zone_rdata[63:0]), .zone1_rdata (zone_rdata[127:64]),
        .law_rd_req (law_rd_req), .law_rd_addr (law_rd_addr), .law_rd_wait (law_rd_wait),
        .law_rd_data (law_rd_data),
        .zone_rd_req (zone_rd_req), .zone_rd_addr (zone_rd_addr), .zone_rd_wait (zone_rd_wait),
        .zone_rd_data (zone_rd_data),
        .law_written (law_written), .law_written_addr (law_written_addr),
        .rb_valid (rb_valid), .rb_data (rb_data), .rb_ready (rb_ready)
    );

    cfg_regs u_regs (
        .clk (clk), .rst_n (core_reset_sync), .scan_en (1'b0),
        .reg_write (reg_write), .reg_addr (reg_addr), .reg_wdata (reg_wdata), .reg_rdata (reg_rdata),
        .bad_packet (bad_packet),
        .stat_shots (8'hA5), .stat_refused (8'h3C), .stat_ready (1'b1), .stat_busy (1'b0),
        .cfg_enable (cfg_enable), .cfg_law_first (cfg_law_first), .cfg_law_last (cfg_law_last),
        .cfg_zone_len (cfg_zone_len), .cfg_ratio (cfg_ratio), .cfg_half_adc (cfg_half_adc),
        .cfg_offset (cfg_offset)
    );

    genvar bank;
    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : u_zone
            sram_1p_512x64 u_sram (
                .clk (clk), .en (zone_en[bank]), .write (zone_write), .addr (zone_addr),
                .wdata (zone_wdata), .rdata (zone_rdata[64*bank +: 64]),
                .bist_en (1'b0), .bist_a_en (1'b0), .bist_a_write (1'b0), .bist_addr (9'd0),
                .bist_wdata (1'b0), .bist_expect (1'b0), .bist_check_a (1'b0), .bist_fail ()
            );
        end
    endgenerate

    sram_1p_512x64 u_law (
        .clk (clk), .en (law_en), .write (law_write), .addr (law_addr),
        .wdata (law_wdata), .rdata (law_rdata),
        .bist_en (1'b0), .bist_a_en (1'b0), .bist_a_write (1'b0), .bist_addr (9'd0),
        .bist_wdata (1'b0), .bist_expect (1'b0), .bist_check_a (1'b0), .bist_fail ()
    );

    // Clocks
    initial begin
        clk = 1'b0;
        forever #(CORE_PERIOD / 2.0) clk = ~clk;
    end

    initial begin
        host_clk = 1'b0;
        #5.3;
        forever #(HOST_PERIOD / 2.0) host_clk = ~host_clk;
    end

    // Models
    reg  [63:0] law_model  [0:511];
    reg  [63:0] zone_model [0:1023];
    reg         law_known  [0:511];
    reg         zone_known [0:1023];
    reg  [63:0] law_memory  [0:511];
    reg  [63:0] zone_memory [0:1023];
    reg  [15:0] expect_word [0:4095];
    integer     expect_count;
    integer     received;
    integer     errors;
    integer     bad_sent;
    integer     law_writes_sent;
    integer     law_written_seen;
    integer     engine_law_checks;
    integer     engine_zone_checks;
    integer     engine_enable;
    integer     seed;
    reg  [63:0] registers [0:31];
    integer     index;

    // Engine reads: random requests, data checked two cycles later
    reg  [1:0]  law_pipe;
    reg  [1:0]  zone_pipe;
    reg  [63:0] law_expect  [0:1];
    reg  [63:0] zone_expect [0:1];
    reg  [1:0]  law_expect_known;
    reg  [1:0]  zone_expect_known;

    always @(posedge clk) begin
        law_rd_req   <= (engine_enable != 0) && (($random(seed) & 3) == 0);
        law_rd_addr  <= $random(seed);
        zone_rd_req  <= (engine_enable != 0) && (($random(seed) & 3) == 0);
        zone_rd_addr <= $random(seed);

        law_pipe             <= {law_pipe[0], law_rd_req && !law_rd_wait};
        law_expect[0]        <= law_memory[law_rd_addr];
        law_expect[1]        <= law_expect[0];
        law_expect_known     <= {law_expect_known[0], law_known[law_rd_addr]};
        zone_pipe            <= {zone_pipe[0], zone_rd_req && !zone_rd_wait};
        zone_expect[0]       <= zone_memory[zone_rd_addr];
        zone_expect[1]       <= zone_expect[0];
        zone_expect_known    <= {zone_expect_known[0], zone_known[zone_rd_addr]};

        if (law_pipe[1] && law_expect_known[1]) begin
            engine_law_checks = engine_law_checks + 1;
            if (law_rd_data !== law_expect[1]) begin
                $display("FAIL: engine law read %h, expected %h", law_rd_data, law_expect[1]);
                errors = errors + 1;
            end
        end
        if (zone_pipe[1] && zone_expect_known[1]) begin
            engine_zone_checks = engine_zone_checks + 1;
            if (zone_rd_data !== zone_expect[1]) begin
                $display("FAIL: engine zone read %h, expected %h", zone_rd_data, zone_expect[1]);
                errors = errors + 1;
            end
        end

        // The engine wins the port unless told to wait
        if (law_rd_req && !law_rd_wait && (!law_en || law_write || (law_addr !== law_rd_addr))) begin
            $display("FAIL: engine law request not served");
            errors = errors + 1;
        end
        if (zone_rd_req && !zone_rd_wait
            && (!zone_en[zone_rd_addr[9]] || zone_write || (zone_addr !== zone_rd_addr[8:0]))) begin
            $display("FAIL: engine zone request not served");
            errors = errors + 1;
        end

        // Track what the memories hold
        if (law_en && law_write) begin
            law_memory[law_addr] <= law_wdata;
            law_known[law_addr]  <= 1'b1;
        end
        if (zone_en[0] && zone_write) begin
            zone_memory[{1'b0, zone_addr}] <= zone_wdata;
            zone_known[{1'b0, zone_addr}]  <= 1'b1;
        end
        if (zone_en[1] && zone_write) begin
            zone_memory[{1'b1, zone_addr}] <= zone_wdata;
            zone_known[{1'b1, zone_addr}]  <= 1'b1;
        end
    end

    // Law write notices, one cycle after the write
    reg        law_wrote;
    reg  [8:0] law_wrote_addr;

    always @(posedge clk) begin
        law_wrote      <= law_en && law_write;
        law_wrote_addr <= law_addr;
        if (core_reset_sync && (law_written !== law_wrote)) begin
            $display("FAIL: law_written is %b one cycle after a law write of %b", law_written, law_wrote);
            errors = errors + 1;
        end
        if (law_written) begin
            law_written_seen = law_written_seen + 1;
            if (law_written_addr !== law_wrote_addr) begin
                $display("FAIL: law_written_addr %h, written %h", law_written_addr, law_wrote_addr);
                errors = errors + 1;
            end
        end
    end

    // Readback sink with random back-pressure
    always @(posedge clk) begin
        if (rb_valid && rb_ready) begin
            if (received >= expect_count) begin
                $display("FAIL: readback word %h not expected", rb_data);
                errors = errors + 1;
            end else if (rb_data !== expect_word[received]) begin
                $display("FAIL: readback word %0d is %h, expected %h", received, rb_data, expect_word[received]);
                errors = errors + 1;
            end
            received = received + 1;
        end
        rb_ready <= ($random(seed) & 3) != 0;
    end

    // Send one packet: words, then extra nibbles, then a gap
    reg [15:0] packet [0:7];

    reg        on_edge;

    task send;
        input integer words;
        input integer nibbles;
        input integer gap;
        integer word_index;
        integer nibble_index;
        begin
            for (word_index = 0; word_index < words + 1; word_index = word_index + 1) begin
                for (nibble_index = 0; nibble_index < 4; nibble_index = nibble_index + 1) begin
                    if ((word_index < words) || (nibble_index < nibbles)) begin
                        if (!on_edge)
                            @(posedge host_clk);
                        on_edge = 1'b0;
                        #10;
                        host_valid = 1'b1;
                        host_d     = packet[word_index] >> (12 - 4 * nibble_index);
                    end
                end
            end
            for (word_index = 0; word_index < gap; word_index = word_index + 1) begin
                @(posedge host_clk);
                #10;
                host_valid = 1'b0;
                host_d     = $random(seed);
            end
        end
    endtask

    // Write packet, and the effect the models expect
    task write_packet;
        input [11:0] addr;
        input [63:0] value;
        input integer gap;
        begin
            packet[0] = {4'h1, addr};
            packet[1] = value[63:48];
            packet[2] = value[47:32];
            packet[3] = value[31:16];
            packet[4] = value[15:0];
            if (addr < 12'h400) begin
                zone_model[addr[9:0]] = value;
                zone_known[addr[9:0]] = 1'b1;
            end else if (addr < 12'h600) begin
                law_model[addr[8:0]] = value;
                law_writes_sent = law_writes_sent + 1;
            end else if (addr < 12'h620) begin
                registers[addr[4:0]] = register_value(addr[4:0], value);
            end
            send(5, 0, gap);
        end
    endtask

    task read_packet;
        input [11:0] addr;
        input integer gap;
        reg   [63:0] value;
        begin
            packet[0] = {4'h2, addr};
            if (addr < 12'h400)
                value = zone_model[addr[9:0]];
            else if (addr < 12'h600)
                value = law_model[addr[8:0]];
            else if (addr < 12'h620)
                value = (addr[4:0] == 5'h04) ? {38'd0, 2'b01, bad_sent[7:0], 8'h3C, 8'hA5} : registers[addr[4:0]];
            else
                value = 64'd0;
            expect_word[expect_count]     = {4'h4, addr};
            expect_word[expect_count + 1] = value[63:48];
            expect_word[expect_count + 2] = value[47:32];
            expect_word[expect_count + 3] = value[31:16];
            expect_word[expect_count + 4] = value[15:0];
            expect_count = expect_count + 5;
            send(1, 0, gap);
        end
    endtask

    // Bad packet of any shape, counted
    task bad_packet_send;
        input [15:0] first;
        input integer words;
        input integer nibbles;
        begin
            packet[0] = first;
            for (index = 1; index < 8; index = index + 1)
                packet[index] = $random(seed);
            bad_sent = bad_sent + 1;
            send(words, nibbles, 1);
        end
    endtask

    function [63:0] register_value;
        input [4:0]  addr;
        input [63:0] value;
        begin
            case (addr)
                5'h00:   register_value = {63'd0, value[0]};
                5'h01:   register_value = {51'd0, value[12:8], 3'd0, value[4:0]};
                5'h02:   register_value = {56'd0, value[7:0]};
                5'h03:   register_value = {48'd0, value[15:0]};
                default: register_value = addr[4] ? {54'd0, value[9:0]} : 64'd0;
            endcase
        end
    endfunction

    task wait_idle;
        begin
            wait ((received == expect_count) && !entry_valid && (u_decode.state == 0));
            repeat (20) @(posedge clk);
        end
    endtask

    task check_outputs;
        input [8*24-1:0] label;
        integer channel;
        begin
            if ((cfg_enable !== registers[0][0]) || (cfg_law_first !== registers[1][4:0]) ||
                (cfg_law_last !== registers[1][12:8]) || (cfg_ratio !== registers[3][7:0]) ||
                (cfg_half_adc !== registers[3][15:8]) ||
                (cfg_zone_len !== registers[2][7:0])) begin
                $display("FAIL: %0s: register outputs differ", label);
                errors = errors + 1;
            end
            for (channel = 0; channel < 16; channel = channel + 1) begin
                if (cfg_offset[10*channel +: 10] !== registers[16 + channel][9:0]) begin
                    $display("FAIL: %0s: OFFSET[%0d] is %0d", label, channel, cfg_offset[10*channel +: 10]);
                    errors = errors + 1;
                end
            end
        end
    endtask

    initial begin
        seed               = 11;
        expect_count       = 0;
        received           = 0;
        errors             = 0;
        bad_sent           = 0;
        law_writes_sent    = 0;
        law_written_seen   = 0;
        engine_law_checks  = 0;
        engine_zone_checks = 0;
        engine_enable      = 0;
        law_pipe           = 2'b00;
        zone_pipe          = 2'b00;
        law_expect_known   = 2'b00;
        zone_expect_known  = 2'b00;
        rb_ready           = 1'b0;
        on_edge            = 1'b0;
        law_wrote          = 1'b0;
        host_valid         = 1'b0;
        host_d             = 4'h0;
        for (index = 0; index < 512; index = index + 1) begin
            law_known[index] = 1'b0;
            law_model[index] = 64'bx;
        end
        for (index = 0; index < 1024; index = index + 1) begin
            zone_known[index] = 1'b0;
            zone_model[index] = 64'bx;
        end
        for (index = 0; index < 32; index = index + 1)
            registers[index] = (index >= 16) ? 64'd512 : 64'd0;
        registers[2] = 64'd15;
        registers[3] = {48'd0, 8'd205, 8'd174};

        // Reset, with a packet in flight that must be ignored
        rst_n = 1'b0;
        packet[0] = 16'h1600;
        packet[1] = 16'hFFFF;
        packet[2] = 16'hFFFF;
        packet[3] = 16'hFFFF;
        packet[4] = 16'hFFFF;
        send(5, 0, 2);
        rst_n = 1'b1;

        // A packet whose first nibble comes in the first cycle out of reset
        @(posedge host_reset_sync);
        $display("host_tb: host domain out of reset at %0t", $time);
        on_edge = 1'b1;
        write_packet(12'h601, 64'h0000_0000_0000_1F0A, 1);
        wait_idle;

        // Reset values
        check_outputs("reset values");
        for (index = 0; index < 5; index = index + 1)
            read_packet(12'h600 + index, 1);
        read_packet(12'h610, 1);
        read_packet(12'h61F, 1);
        wait_idle;
        $display("host_tb: reset values read back, %0d words", received);

        // Register writes, reserved bits set
        write_packet(12'h600, 64'hFFFF_FFFF_FFFF_FFFF, 1);
        write_packet(12'h601, 64'h1234_5678_9ABC_E7F3, 1);
        write_packet(12'h602, 64'h0000_0000_0000_0001, 1);
        write_packet(12'h603, 64'hFFFF_0000_0000_4B2A, 1);
        for (index = 0; index < 16; index = index + 1)
            write_packet(12'h610 + index, {$random(seed), $random(seed)}, 1);
        write_packet(12'h604, 64'hFFFF_FFFF_FFFF_FFFF, 1);
        write_packet(12'h605, 64'hFFFF_FFFF_FFFF_FFFF, 1);
        write_packet(12'h620, 64'hFFFF_FFFF_FFFF_FFFF, 1);
        write_packet(12'hFFF, 64'hFFFF_FFFF_FFFF_FFFF, 1);
        wait_idle;
        check_outputs("register writes");
        for (index = 0; index < 32; index = index + 1)
            read_packet(12'h600 + index, 1);
        read_packet(12'h620, 1);
        read_packet(12'h7FF, 1);
        read_packet(12'hABC, 1);
        wait_idle;
        $display("host_tb: registers written and read back, %0d words", received);

        // Memory writes and reads with the engine reading as well
        engine_enable = 1;
        for (index = 0; index < 40; index = index + 1)
            write_packet($random(seed) & 12'h3FF, {$random(seed), $random(seed)}, 1);
        for (index = 0; index < 40; index = index + 1)
            write_packet(12'h400 | ($random(seed) & 12'h1FF), {$random(seed), $random(seed)}, 1);
        write_packet(12'h000, 64'h0123_4567_89AB_CDEF, 1);
        write_packet(12'h3FF, 64'hFEDC_BA98_7654_3210, 1);
        write_packet(12'h400, 64'h1111_2222_3333_4444, 1);
        write_packet(12'h5FF, 64'h5555_6666_7777_8888, 1);
        read_packet(12'h000, 1);
        read_packet(12'h3FF, 1);
        read_packet(12'h400, 1);
        read_packet(12'h5FF, 1);
        for (index = 0; index < 20; index = index + 1) begin
            write_packet(12'h200 + index, {$random(seed), $random(seed)}, 1);
            read_packet(12'h200 + index, 1);
            write_packet(12'h480 + index, {$random(seed), $random(seed)}, 1);
            read_packet(12'h480 + index, 1);
        end
        wait_idle;
        $display("host_tb: memories written and read back, %0d words, %0d engine law reads, %0d engine zone reads",
                 received, engine_law_checks, engine_zone_checks);

        // Bad packets: short, long, wrong opcode, partial word
        bad_packet_send(16'h1400, 4, 0);
        bad_packet_send(16'h1400, 6, 0);
        bad_packet_send(16'h2600, 2, 0);
        bad_packet_send(16'h3600, 1, 0);
        bad_packet_send(16'h0600, 5, 0);
        bad_packet_send(16'hF600, 5, 0);
        bad_packet_send(16'h1601, 4, 3);
        bad_packet_send(16'h2600, 0, 3);
        bad_packet_send(16'h2600, 1, 1);
        bad_packet_send(16'h1400, 12, 0);
        write_packet(12'h600, 64'h0, 1);
        read_packet(12'h604, 1);
        wait_idle;
        check_outputs("after bad packets");
        $display("host_tb: %0d bad packets sent", bad_sent);

        // Packets back to back at the full rate
        for (index = 0; index < 30; index = index + 1) begin
            write_packet(12'h400 | ($random(seed) & 12'h1FF), {$random(seed), $random(seed)}, 1);
            read_packet(12'h604, 1);
        end
        wait_idle;

        if (law_written_seen != law_writes_sent) begin
            $display("FAIL: %0d law_written pulses for %0d law writes", law_written_seen, law_writes_sent);
            errors = errors + 1;
        end
        $display("host_tb: %0d readback words, %0d law writes noticed", received, law_written_seen);
        if (errors == 0)
            $display("PASS host_tb");
        else
            $display("FAIL host_tb: %0d errors", errors);
        $finish;
    end

    // Watchdog
    initial begin
        #2000000;
        $display("FAIL host_tb: watchdog");
        $finish;
    end

endmodule

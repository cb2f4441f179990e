// Configuration registers

module cfg_regs (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         reg_write,
    input  wire [4:0]   reg_addr,
    input  wire [15:0]  reg_wdata,
    output reg  [26:0]  reg_rdata,
    input  wire         bad_packet,

    input  wire [7:0]   stat_shots,
    input  wire [7:0]   stat_refused,
    input  wire         stat_ready,
    input  wire         stat_busy,
    input  wire         stat_stale,

    output reg          cfg_enable,
    output reg  [4:0]   cfg_law_first,
    output reg  [4:0]   cfg_law_last,
    output reg  [7:0]   cfg_zone_len,
    output reg  [7:0]   cfg_ratio,
    output reg  [7:0]   cfg_half_adc,
    output wire [159:0] cfg_offset
);

    localparam ADDR_CTRL     = 5'h00;
    localparam ADDR_LAW_SEQ  = 5'h01;
    localparam ADDR_ZONE_LEN = 5'h02;
    localparam ADDR_PHASE    = 5'h03;
    localparam ADDR_STATUS   = 5'h04;

    wire       law_seq_clk;
    wire       zone_len_clk;
    wire       phase_clk;
    reg  [7:0] bad_packets;

    // CTRL
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            cfg_enable <= 1'b0;
        else if (reg_write && (reg_addr == ADDR_CTRL))
            cfg_enable <= reg_wdata[0];
    end

    // LAW_SEQ
    // Every gate is open during reset. A simulator that sees no reset edge at
    // time zero then still loads the reset values on the clock.
    clock_gate u_law_seq_gate (
        .clk     (clk),
        .enable  ((reg_write && (reg_addr == ADDR_LAW_SEQ)) || !rst_n),
        .scan_en (scan_en),
        .gclk    (law_seq_clk)
    );

    always @(posedge law_seq_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_law_first <= 5'd0;
            cfg_law_last  <= 5'd0;
        end else begin
            cfg_law_first <= reg_wdata[4:0];
            cfg_law_last  <= reg_wdata[12:8];
        end
    end

    // ZONE_LEN
    clock_gate u_zone_len_gate (
        .clk     (clk),
        .enable  ((reg_write && (reg_addr == ADDR_ZONE_LEN)) || !rst_n),
        .scan_en (scan_en),
        .gclk    (zone_len_clk)
    );

    always @(posedge zone_len_clk or negedge rst_n) begin
        if (!rst_n)
            cfg_zone_len <= 8'd15;
        else
            cfg_zone_len <= reg_wdata[7:0];
    end

    // PHASE
    clock_gate u_phase_gate (
        .clk     (clk),
        .enable  ((reg_write && (reg_addr == ADDR_PHASE)) || !rst_n),
        .scan_en (scan_en),
        .gclk    (phase_clk)
    );

    always @(posedge phase_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_ratio    <= 8'd174;
            cfg_half_adc <= 8'd205;
        end else begin
            cfg_ratio    <= reg_wdata[7:0];
            cfg_half_adc <= reg_wdata[15:8];
        end
    end

    // OFFSET, one gate per channel
    genvar channel;
    generate
        for (channel = 0; channel < 16; channel = channel + 1) begin : u_offset
            wire       offset_clk;
            reg  [9:0] offset;

            clock_gate u_gate (
                .clk     (clk),
                .enable  ((reg_write && (reg_addr == (5'h10 + channel))) || !rst_n),
                .scan_en (scan_en),
                .gclk    (offset_clk)
            );

            always @(posedge offset_clk or negedge rst_n) begin
                if (!rst_n)
                    offset <= 10'd512;
                else
                    offset <= reg_wdata[9:0];
            end

            assign cfg_offset[10*channel +: 10] = offset;
        end
    endgenerate

    // Count bad packets
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            bad_packets <= 8'd0;
        else if (bad_packet)
            bad_packets <= bad_packets + 8'd1;
    end

    // Read back
    always @(*) begin
        if (reg_addr[4])
            reg_rdata = {17'd0, cfg_offset[10*reg_addr[3:0] +: 10]};
        else begin
            case (reg_addr)
                ADDR_CTRL:     reg_rdata = {26'd0, cfg_enable};
                ADDR_LAW_SEQ:  reg_rdata = {14'd0, cfg_law_last, 3'd0, cfg_law_first};
                ADDR_ZONE_LEN: reg_rdata = {19'd0, cfg_zone_len};
                ADDR_PHASE:    reg_rdata = {11'd0, cfg_half_adc, cfg_ratio};
                ADDR_STATUS:   reg_rdata = {stat_stale, stat_busy, stat_ready, bad_packets, stat_refused, stat_shots};
                default:       reg_rdata = 27'd0;
            endcase
        end
    end

endmodule

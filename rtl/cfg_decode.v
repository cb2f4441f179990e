// Packet decoder and memory arbiter

module cfg_decode (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        entry_valid,
    input  wire        entry_end,
    input  wire        entry_good,
    input  wire [15:0] entry_word,
    output wire        entry_pop,

    output wire        reg_write,
    output wire [4:0]  reg_addr,
    output wire [15:0] reg_wdata,
    input  wire [26:0] reg_rdata,
    output wire        bad_packet,

    output wire        law_en,
    output wire        law_write,
    output wire [8:0]  law_addr,
    output wire [63:0] law_wdata,
    input  wire [63:0] law_rdata,

    output wire [1:0]  zone_en,
    output wire        zone_write,
    output wire [8:0]  zone_addr,
    output wire [63:0] zone_wdata,
    input  wire [63:0] zone0_rdata,
    input  wire [63:0] zone1_rdata,

    input  wire        law_rd_req,
    input  wire [8:0]  law_rd_addr,
    output wire        law_rd_wait,
    output wire [63:0] law_rd_data,
    input  wire        zone_rd_req,
    input  wire [9:0]  zone_rd_addr,
    output wire        zone_rd_wait,
    output wire [63:0] zone_rd_data,
    output reg         law_written,
    output wire [8:0]  law_written_addr,

    output wire        rb_valid,
    output wire [15:0] rb_data,
    input  wire        rb_ready
);

    localparam STATE_COLLECT = 2'd0;
    localparam STATE_ACCESS  = 2'd1;
    localparam STATE_WAIT    = 2'd2;
    localparam STATE_SEND    = 2'd3;

    reg  [1:0]  state;
    reg         first_word;
    reg         is_write;
    reg  [11:0] address;
    reg  [63:0] data;
    reg  [2:0]  sent;
    reg  [1:0]  zone_bank;
    reg  [1:0]  read_pipe;
    reg         host_waited;

    wire        in_zone;
    wire        in_law;
    wire        in_regs;
    wire        zone_granted;
    wire        law_granted;
    wire        access_done;

    // Collect the words of a packet
    // The link has already checked the length, so only a good end executes.
    assign entry_pop  = entry_valid && (state == STATE_COLLECT);
    assign bad_packet = entry_pop && entry_end && !entry_good;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            first_word <= 1'b1;
        else if (entry_pop)
            first_word <= entry_end;
    end

    // The memory ports decode the packet registers, so these have no reset.
    // A reset between clock edges would move the address and data of a write
    // that the macro is about to sample.
    always @(posedge clk) begin
        if (entry_pop && first_word) begin
            is_write <= entry_word[12];
            address  <= entry_word[11:0];
        end
    end

    // Decode the address
    assign in_zone  = (address[11:10] == 2'b00);
    assign in_law   = (address[11:9] == 3'b010);
    assign in_regs  = (address[11:5] == 7'b0110000);

    // Give the engine the memory first, and the host the next cycle
    assign zone_granted = (state == STATE_ACCESS) && in_zone && (!zone_rd_req || host_waited);
    assign law_granted  = (state == STATE_ACCESS) && in_law && (!law_rd_req || host_waited);
    assign access_done  = (state == STATE_ACCESS) &&
                          (host_waited || (!(in_zone && zone_rd_req) && !(in_law && law_rd_req)));

    // Note a refused access
    always @(posedge clk) begin
        if (!rst_n)
            host_waited <= 1'b0;
        else
            host_waited <= (state == STATE_ACCESS) && !access_done;
    end

    // Hold the engine's read while the host has the memory
    assign law_rd_wait  = law_rd_req && law_granted;
    assign zone_rd_wait = zone_rd_req && zone_granted;

    assign law_en    = law_rd_req || law_granted;
    assign law_write = law_granted && is_write;
    assign law_addr  = law_granted ? address[8:0] : law_rd_addr;
    assign law_wdata = data;

    assign zone_en[0] = (zone_rd_req && !zone_granted && !zone_rd_addr[9]) || (zone_granted && !address[9]);
    assign zone_en[1] = (zone_rd_req && !zone_granted && zone_rd_addr[9]) || (zone_granted && address[9]);
    assign zone_write = zone_granted && is_write;
    assign zone_addr  = zone_granted ? address[8:0] : zone_rd_addr[8:0];
    assign zone_wdata = data;

    // Steer the zone read data
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            zone_bank <= 2'b00;
        else
            zone_bank <= {zone_bank[0], zone_granted ? address[9] : zone_rd_addr[9]};
    end

    assign law_rd_data  = law_rdata;
    assign zone_rd_data = zone_bank[1] ? zone1_rdata : zone0_rdata;

    // Flag finished law writes
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            law_written <= 1'b0;
        else
            law_written <= law_granted && is_write;
    end

    assign law_written_addr = address[8:0];

    // Time the host's memory read
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            read_pipe <= 2'b00;
        else
            read_pipe <= {read_pipe[0], (zone_granted || law_granted) && !is_write};
    end

    // Write the registers
    assign reg_write = (state == STATE_ACCESS) && is_write && in_regs;
    assign reg_addr  = address[4:0];
    assign reg_wdata = data[15:0];

    // Sequence the packet
    // The state and host_waited drive the memory enables, so the reset clears
    // them synchronously and a memory input changes only at a clock edge.
    always @(posedge clk) begin
        if (!rst_n)
            state <= STATE_COLLECT;
        else begin
            case (state)
                STATE_COLLECT: begin
                    if (entry_pop && entry_end && entry_good)
                        state <= STATE_ACCESS;
                end
                STATE_ACCESS: begin
                    if (access_done)
                        state <= (is_write ? STATE_COLLECT : ((in_zone || in_law) ? STATE_WAIT : STATE_SEND));
                end
                STATE_WAIT: begin
                    if (read_pipe[1])
                        state <= STATE_SEND;
                end
                default: begin
                    if (rb_ready && (sent == 3'd4))
                        state <= STATE_COLLECT;
                end
            endcase
        end
    end

    // Load and shift the data word
    always @(posedge clk) begin
        if (entry_pop && !first_word) begin
            data <= {data[47:0], entry_word};
        end else if ((state == STATE_ACCESS) && !is_write && access_done) begin
            data <= in_regs ? {37'd0, reg_rdata} : 64'd0;
        end else if ((state == STATE_WAIT) && read_pipe[1]) begin
            data <= in_law ? law_rdata : zone_rd_data;
        end else if ((state == STATE_SEND) && rb_ready && (sent != 3'd0)) begin
            data <= {data[47:0], 16'h0000};
        end
    end

    // Send the readback words
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            sent <= 3'd0;
        else if (state != STATE_SEND)
            sent <= 3'd0;
        else if (rb_ready)
            sent <= sent + 3'd1;
    end

    assign rb_valid = (state == STATE_SEND);
    assign rb_data  = (sent == 3'd0) ? {4'h4, address} : data[63:48];

endmodule

// Output FIFO

module out_fifo (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        samp_valid,
    input  wire [15:0] samp_data,
    input  wire        tag_valid,
    input  wire [15:0] tag_data,
    output wire        tag_ready,
    input  wire        rb_valid,
    input  wire [15:0] rb_data,
    output wire        rb_ready,

    output reg         head_valid,
    output wire        head_tag,
    output wire [15:0] head_data,
    input  wire        head_pop,

    input  wire        bist_en,
    input  wire        bist_a_en,
    input  wire        bist_a_write,
    input  wire        bist_b_en,
    input  wire [8:0]  bist_addr,
    input  wire        bist_wdata,
    input  wire        bist_expect,
    input  wire        bist_check_a,
    input  wire        bist_check_b,
    output wire        bist_fail
);

    reg  [9:0]  write_ptr;
    reg  [9:0]  read_ptr;
    reg  [9:0]  count;
    reg  [11:0] lost;
    reg         lost_pending;
    reg         readback_started;
    reg         in_flight;

    wire        full;
    wire        readback_open;
    wire        hold_samples;
    wire        report_lost;
    wire        tag_taken;
    wire        rb_taken;
    wire        drop;
    wire [11:0] lost_next;
    wire        write;
    wire [16:0] write_entry;
    wire        read;
    wire        pop;
    wire [31:0] a_rdata;
    wire [31:0] b_rdata;

    // Arbitrate the write port
    // The overflow word goes first, so that it marks the gap. A sample
    // that meets it is dropped and counted in that word, because it has no
    // handshake and the FIFO is full again once the word is in.
    // The receiver counts the four data words after a readback header, so
    // only samples may come between them. The readback holds rb_valid from
    // its header to its last data word and waits rather than drops on a full
    // FIFO. Its header goes in only when no tag waits, so that the shot word
    // and the shot sample word stay together; once the header is in, tags wait
    // for the fourth data word. An overflow word that falls due meanwhile
    // waits too, and the samples that come before it are dropped and counted
    // in it, so that no sample enters between a dropped word and its count.
    assign full          = count[9];
    assign readback_open = rb_valid && readback_started;
    assign report_lost   = lost_pending && !full && !readback_open;
    assign hold_samples  = lost_pending && readback_open;
    assign tag_ready     = !report_lost && !samp_valid && (full || !readback_open);
    assign tag_taken     = tag_valid && tag_ready;
    assign rb_ready      = !full && !report_lost && !samp_valid && !tag_taken
                           && (readback_started || !tag_valid);
    assign rb_taken      = rb_valid && rb_ready;

    assign drop      = (samp_valid && (full || report_lost || hold_samples)) || (tag_taken && full);
    assign lost_next = (drop && (lost != 12'hFFF)) ? lost + 12'd1 : lost;
    assign write     = report_lost || (!full && ((samp_valid && !hold_samples) || tag_taken || rb_taken));

    assign write_entry = report_lost ? {1'b1, 4'h5, lost_next} :
                         samp_valid  ? {1'b0, samp_data} :
                         tag_taken   ? {1'b1, tag_data} :
                                       {1'b1, rb_data};

    // Mark a readback whose header is in
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            readback_started <= 1'b0;
        else if (!rb_valid)
            readback_started <= 1'b0;
        else if (rb_taken)
            readback_started <= 1'b1;
    end

    // Count lost words, saturating at 4095
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lost         <= 12'd0;
            lost_pending <= 1'b0;
        end else if (report_lost) begin
            lost         <= 12'd0;
            lost_pending <= 1'b0;
        end else if (drop) begin
            lost         <= lost_next;
            lost_pending <= 1'b1;
        end
    end

    // Show-ahead read
    // The wrapper's pin register holds the head until the next read, which is
    // issued only after the head is popped and lands two cycles later.
    assign pop  = head_pop && head_valid;
    assign read = (write_ptr != read_ptr) && !in_flight && (!head_valid || pop);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_flight  <= 1'b0;
            head_valid <= 1'b0;
        end else begin
            in_flight  <= read;
            head_valid <= in_flight || (head_valid && !pop);
        end
    end

    assign head_tag  = b_rdata[16];
    assign head_data = b_rdata[15:0];

    // Pointers and fill level, the head included
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr <= 10'd0;
            read_ptr  <= 10'd0;
            count     <= 10'd0;
        end else begin
            if (write)
                write_ptr <= write_ptr + 10'd1;
            if (read)
                read_ptr <= read_ptr + 10'd1;
            if (write && !pop)
                count <= count + 10'd1;
            else if (pop && !write)
                count <= count - 10'd1;
        end
    end

    sram_2p_512x32 u_ram (
        .clk          (clk),
        .a_en         (write),
        .a_write      (write),
        .a_addr       (write_ptr[8:0]),
        .a_wdata      ({15'd0, write_entry}),
        .a_rdata      (a_rdata),
        .b_en         (read),
        .b_addr       (read_ptr[8:0]),
        .b_rdata      (b_rdata),
        .bist_en      (bist_en),
        .bist_a_en    (bist_a_en),
        .bist_a_write (bist_a_write),
        .bist_b_en    (bist_b_en),
        .bist_addr    (bist_addr),
        .bist_wdata   (bist_wdata),
        .bist_expect  (bist_expect),
        .bist_check_a (bist_check_a),
        .bist_check_b (bist_check_b),
        .bist_fail    (bist_fail)
    );

endmodule

// Memory BIST, March C-

module mbist (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        run,
    input  wire        inject,

    output reg         bist_en,
    output reg         bist_a_en,
    output reg         bist_a_write,
    output reg         bist_b_en,
    output reg  [8:0]  bist_addr,
    output wire        bist_wdata,
    output wire [11:0] bist_expect,
    output reg         bist_check_a,
    output reg         bist_check_b,
    input  wire [11:0] bist_fail,

    output reg  [11:0] fail,
    output reg         done,
    output reg  [15:0] cycles
);

    localparam [2:0] UP_W0      = 3'd0;
    localparam [2:0] UP_R0_W1   = 3'd1;
    localparam [2:0] UP_R1_W0   = 3'd2;
    localparam [2:0] DOWN_R0_W1 = 3'd3;
    localparam [2:0] DOWN_R1_W0 = 3'd4;
    localparam [2:0] UP_R0      = 3'd5;

    // Cycles from the last read to its result at bist_fail, less one
    localparam [1:0] DRAIN_LAST = 2'd3;

    wire       run_sync;
    reg        run_seen;
    reg        busy;
    reg        active;
    reg  [2:0] element;
    reg        phase;
    reg  [8:0] addr;
    reg  [1:0] drain;
    reg        inject_armed;
    reg        background;
    reg        expect_first;

    wire       start;
    wire       abort;
    wire       paired;
    wire       down;
    wire       read_one;
    wire       write_op;
    wire       value;
    wire       last_addr;
    wire       hold_addr;
    wire [8:0] step_addr;

    // Bring the run request into the core clock
    // The request and its edge detector keep following the TAP through rst_n.
    // Cleared by it, they would see MBIST, still current, as a new request and
    // start a run that overwrites the memories. The clocks run during rst_n, so
    // both hold the request's level when the core leaves reset.
    sync_2ff u_run_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (run),
        .q     (run_sync)
    );

    always @(posedge clk) begin
        run_seen <= run_sync;
    end

    assign start = run_sync && !run_seen;

    // Stop when run falls, because the functional engine restarts as soon as
    // the instruction changes.
    assign abort = busy && !run_sync;

    // Decode the current operation
    assign paired    = (element != UP_W0) && (element != UP_R0);
    assign down      = (element == DOWN_R0_W1) || (element == DOWN_R1_W0);
    assign read_one  = (element == UP_R1_W0) || (element == DOWN_R1_W0);
    assign write_op  = (element == UP_W0) || phase;
    assign value     = write_op ? ((element != UP_W0) && !read_one) : read_one;
    assign last_addr = down ? (addr == 9'd0) : (addr == 9'd511);
    assign step_addr = down ? addr - 9'd1 : addr + 9'd1;

    // The next element starts where this one ended when it runs the other way
    assign hold_addr = (element == UP_R1_W0) || (element == DOWN_R1_W0);

    // Sequence the March elements
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy         <= 1'b0;
            active       <= 1'b0;
            element      <= UP_W0;
            phase        <= 1'b0;
            addr         <= 9'd0;
            drain        <= 2'd0;
            inject_armed <= 1'b0;
        end else if (start) begin
            busy         <= 1'b1;
            active       <= 1'b1;
            element      <= UP_W0;
            phase        <= 1'b0;
            addr         <= 9'd0;
            drain        <= 2'd0;
            inject_armed <= inject;
        end else if (abort) begin
            busy         <= 1'b0;
            active       <= 1'b0;
        end else if (active) begin
            if (paired && !phase) begin
                phase <= 1'b1;
            end else begin
                phase <= 1'b0;
                if (!(last_addr && hold_addr)) begin
                    addr <= step_addr;
                end
                if (last_addr) begin
                    if (element == UP_R0) begin
                        active <= 1'b0;
                    end else begin
                        element <= element + 3'd1;
                    end
                end
            end
        end else if (busy) begin
            drain <= drain + 2'd1;
            if (drain == DRAIN_LAST) begin
                busy <= 1'b0;
            end
        end
    end

    // Register the BIST port bundle
    // The bundle drives the memories' BIST pins, so it has no reset of its own,
    // which would move them between clock edges. It follows the sequencer,
    // which the reset clears, at the next clock edge.
    always @(posedge clk) begin
        bist_en      <= busy;
        bist_a_en    <= active;
        bist_a_write <= active && write_op;
        bist_b_en    <= active && (element == UP_R0);
        bist_addr    <= addr;
        background   <= value;
        expect_first <= value ^ inject_armed;
        bist_check_a <= active && !write_op;
        bist_check_b <= active && (element == UP_R0);
    end

    // The single-port memories share bist_a_en and bist_check_a, so the last
    // element reads the two-port memories through port A as well as port B.
    assign bist_wdata  = background;
    assign bist_expect = {{11{background}}, expect_first};

    // Collect the results
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fail   <= 12'd0;
            done   <= 1'b0;
            cycles <= 16'd0;
        end else if (start) begin
            fail   <= 12'd0;
            done   <= 1'b0;
            cycles <= 16'd0;
        end else if (busy && !abort) begin
            fail   <= fail | bist_fail;
            cycles <= cycles + 16'd1;
            done   <= !active && (drain == DRAIN_LAST);
        end
    end

endmodule

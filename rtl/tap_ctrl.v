// Test access port controller

module tap_ctrl (
    input  wire        tck,
    input  wire        trst_n,
    input  wire        tms,
    input  wire        tdi,
    output reg         tdo,
    output reg         tdo_en,

    output wire        bsr_capture,
    output wire        bsr_shift,
    output wire        bsr_update,
    output wire        tap_reset,
    output reg         extest,
    input  wire        bsr_tdo,

    output reg         test_mode,
    output reg         mbist_run,
    output reg         mbist_inject,
    input  wire [11:0] mbist_fail,
    input  wire        mbist_done,
    input  wire [15:0] mbist_cycles
);

    localparam [3:0] TEST_LOGIC_RESET = 4'hF;
    localparam [3:0] RUN_TEST_IDLE    = 4'hC;
    localparam [3:0] SELECT_DR        = 4'h7;
    localparam [3:0] CAPTURE_DR       = 4'h6;
    localparam [3:0] SHIFT_DR         = 4'h2;
    localparam [3:0] EXIT1_DR         = 4'h1;
    localparam [3:0] PAUSE_DR         = 4'h3;
    localparam [3:0] EXIT2_DR         = 4'h0;
    localparam [3:0] UPDATE_DR        = 4'h5;
    localparam [3:0] SELECT_IR        = 4'h4;
    localparam [3:0] CAPTURE_IR       = 4'hE;
    localparam [3:0] SHIFT_IR         = 4'hA;
    localparam [3:0] EXIT1_IR         = 4'h9;
    localparam [3:0] PAUSE_IR         = 4'hB;
    localparam [3:0] EXIT2_IR         = 4'h8;
    localparam [3:0] UPDATE_IR        = 4'hD;

    localparam [3:0] IR_CAPTURE         = 4'b0001;
    localparam [3:0] INSTR_EXTEST       = 4'b0000;
    localparam [3:0] INSTR_IDCODE       = 4'b0001;
    localparam [3:0] INSTR_SAMPLE       = 4'b0010;
    localparam [3:0] INSTR_SCAN         = 4'b0100;
    localparam [3:0] INSTR_MBIST        = 4'b0101;
    localparam [3:0] INSTR_MBIST_STATUS = 4'b0110;
    localparam [3:0] INSTR_BYPASS       = 4'b1111;

    localparam [31:0] IDCODE = 32'h2A3B1001;

    reg  [3:0]  state;
    reg  [3:0]  next_state;
    reg  [3:0]  ir_shift;
    reg         sample;
    reg         idcode_select;
    reg         status_select;
    reg         bypass;
    reg  [31:0] dr_shift;
    wire        done_sync;
    wire        bsr_select;
    wire [31:0] status;
    wire        dr_tdo;

    // Advance the state machine
    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            state <= TEST_LOGIC_RESET;
        end else begin
            state <= next_state;
        end
    end

    // Decode the next state
    always @(*) begin
        case (state)
            TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
            default:          next_state = tms ? SELECT_DR : RUN_TEST_IDLE;  // UPDATE_IR
        endcase
    end

    // Capture and shift the instruction
    always @(posedge tck) begin
        if (state == CAPTURE_IR) begin
            ir_shift <= IR_CAPTURE;
        end else if (state == SHIFT_IR) begin
            ir_shift <= {tdi, ir_shift[3:1]};
        end
    end

    // Decode the instruction into its update stage
    always @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            extest        <= 1'b0;
            sample        <= 1'b0;
            idcode_select <= 1'b1;
            status_select <= 1'b0;
            test_mode     <= 1'b0;
            mbist_run     <= 1'b0;
        end else if (state == TEST_LOGIC_RESET) begin
            extest        <= 1'b0;
            sample        <= 1'b0;
            idcode_select <= 1'b1;
            status_select <= 1'b0;
            test_mode     <= 1'b0;
            mbist_run     <= 1'b0;
        end else if (state == UPDATE_IR) begin
            extest        <= (ir_shift == INSTR_EXTEST);
            sample        <= (ir_shift == INSTR_SAMPLE);
            idcode_select <= (ir_shift == INSTR_IDCODE);
            status_select <= (ir_shift == INSTR_MBIST_STATUS);
            test_mode     <= (ir_shift == INSTR_SCAN);
            mbist_run     <= (ir_shift == INSTR_MBIST);
        end
    end

    // Steer the boundary-scan register
    assign bsr_select  = extest || sample;
    assign bsr_capture = bsr_select && (state == CAPTURE_DR);
    assign bsr_shift   = bsr_select && (state == SHIFT_DR);
    assign bsr_update  = bsr_select && (state == UPDATE_DR);
    assign tap_reset   = (state == TEST_LOGIC_RESET);

    // Capture and shift the bypass bit
    always @(posedge tck) begin
        if (state == CAPTURE_DR) begin
            bypass <= 1'b0;
        end else if (state == SHIFT_DR) begin
            bypass <= tdi;
        end
    end

    // Bring the BIST status into TCK
    sync_2ff u_done_sync (
        .clk   (tck),
        .rst_n (trst_n),
        .d     (mbist_done),
        .q     (done_sync)
    );

    // The failure map and cycle count are held while done is high, so they
    // are captured only behind the synchronized done.
    assign status = {2'b00,
                     done_sync ? mbist_cycles : 16'd0,
                     mbist_inject,
                     done_sync,
                     done_sync ? mbist_fail : 12'd0};

    // Capture and shift IDCODE or the BIST status, which share one register
    always @(posedge tck) begin
        if (state == CAPTURE_DR) begin
            if (idcode_select) begin
                dr_shift <= IDCODE;
            end else if (status_select) begin
                dr_shift <= status;
            end
        end else if ((state == SHIFT_DR) && (idcode_select || status_select)) begin
            dr_shift <= {tdi, dr_shift[31:1]};
        end
    end

    // Update the self-test arming bit
    always @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            mbist_inject <= 1'b0;
        end else if (state == TEST_LOGIC_RESET) begin
            mbist_inject <= 1'b0;
        end else if ((state == UPDATE_DR) && status_select) begin
            mbist_inject <= dr_shift[13];
        end
    end

    // Select the data register for TDO
    assign dr_tdo = bsr_select                      ? bsr_tdo     :
                    (idcode_select || status_select) ? dr_shift[0] :
                                                       bypass;

    // Drive TDO from the falling edge
    always @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            tdo_en <= 1'b0;
        end else begin
            tdo_en <= (state == SHIFT_IR) || (state == SHIFT_DR);
        end
    end

    always @(negedge tck) begin
        tdo <= (state == SHIFT_IR) ? ir_shift[0] : dr_tdo;
    end

endmodule

// Lane scheduler

module lane_sched (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         start,
    input  wire [7:0]   zone_len,

    input  wire [15:0]  ready,
    input  wire [127:0] sample,
    input  wire [63:0]  phase,
    input  wire [15:0]  aperture,
    input  wire [127:0] weight,
    input  wire [159:0] offset,

    output reg  [2:0]   slot_valid,
    output reg  [11:0]  slot_channel,
    output reg  [23:0]  slot_sample,
    output reg  [11:0]  slot_phase,
    output reg  [23:0]  slot_weight,
    output reg  [29:0]  slot_offset,
    output reg  [2:0]   slot_close,
    output reg          slot_zone_end,
    output reg          slot_shot_end,

    output reg  [15:0]  step,
    output reg  [15:0]  zone_advance,
    output reg          row_next
);

    reg         running;
    reg  [15:0] place;
    reg  [15:0] issue_mask;
    reg  [15:0] advance_mask;
    reg  [7:0]  zone_sample;
    reg  [4:0]  zone;
    reg         zone_end_now;
    reg         zone_end_next;
    reg         shot_end_now;
    reg  [7:0]  next_zone_sample;
    reg  [4:0]  next_zone;
    reg         next_zone_end_now;
    reg         next_zone_end_next;
    reg         next_shot_end_now;

    reg  [11:0] chosen_channel;
    reg  [23:0] chosen_sample;
    reg  [11:0] chosen_phase;
    reg  [23:0] chosen_weight;
    reg  [29:0] chosen_offset;
    reg  [15:0] group_place;
    reg         group_end_now;
    reg         group_end_next;
    reg         group_shot_end;
    reg  [15:0] group_issue;
    reg  [15:0] group_advance;
    integer     slot;
    integer     channel;

    wire        sample_done   = place[13] || place[14] || place[15];
    wire        waiting       = |(issue_mask & ~ready);
    wire        issue         = running && !waiting;
    wire [7:0]  sample_after  = zone_end_now ? 8'd0 : zone_sample + 8'd1;
    wire [4:0]  zone_after    = zone_end_now ? zone + 5'd1 : zone;

    // Find the channels of the next group and which of them end their zone.
    // The masks are registered with the channel pointer, so that the issue
    // decision is a single AND-OR of registers and ready. The one-hot pointer
    // keeps the slot multiplexers shallow despite the wide fanout.
    always @(*) begin
        group_place    = start ? 16'd1 : {place[12:0], place[15:13]};
        group_end_now  = start ? zone_len == 8'd0 : sample_done ? next_zone_end_now : zone_end_now;
        group_end_next = start ? zone_len == 8'd1 : sample_done ? next_zone_end_next : zone_end_next;
        group_shot_end = !start && (sample_done ? next_shot_end_now : shot_end_now);
        group_issue    = 16'd0;
        group_advance  = 16'd0;
        for (channel = 0; channel < 16; channel = channel + 1) begin
            for (slot = 0; slot < 3; slot = slot + 1) begin
                if (group_place[(channel - slot + 16) % 16] && !(channel < slot && group_shot_end)) begin
                    group_issue[channel]   = 1'b1;
                    group_advance[channel] = (channel < slot) ? group_end_next : group_end_now;
                end
            end
        end
    end

    // Prepare the walk state of the next output sample.
    // Registering the zone and shot ends keeps the compares with zone_len out
    // of the issue decision. The prepared state lags the walk by a cycle, which
    // is safe because an output sample takes at least five issues.
    always @(posedge clk) begin
        next_zone_sample   <= sample_after;
        next_zone          <= zone_after;
        next_zone_end_now  <= sample_after == zone_len;
        next_zone_end_next <= sample_after + 8'd1 == zone_len;
        next_shot_end_now  <= sample_after == zone_len && zone_after == 5'd31;
    end

    // Walk the channels and the output samples of the shot
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running       <= 1'b0;
            place         <= 16'd1;
            issue_mask    <= 16'h0007;
            advance_mask  <= 16'd0;
            zone_sample   <= 8'd0;
            zone          <= 5'd0;
            zone_end_now  <= 1'b0;
            zone_end_next <= 1'b0;
            shot_end_now  <= 1'b0;
        end else if (start) begin
            running       <= 1'b1;
            place         <= 16'd1;
            issue_mask    <= group_issue;
            advance_mask  <= group_advance;
            zone_sample   <= 8'd0;
            zone          <= 5'd0;
            zone_end_now  <= zone_len == 8'd0;
            zone_end_next <= zone_len == 8'd1;
            shot_end_now  <= 1'b0;
        end else if (issue) begin
            place        <= {place[12:0], place[15:13]};
            issue_mask   <= group_issue;
            advance_mask <= group_advance;
            if (sample_done) begin
                zone_sample   <= next_zone_sample;
                zone          <= next_zone;
                zone_end_now  <= next_zone_end_now;
                zone_end_next <= next_zone_end_next;
                shot_end_now  <= next_shot_end_now;
                if (shot_end_now) begin
                    running <= 1'b0;
                end
            end
        end
    end

    // Step the trackers of the issued channels
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_valid   <= 3'b000;
            step         <= 16'd0;
            zone_advance <= 16'd0;
            row_next     <= 1'b0;
        end else begin
            slot_valid   <= issue ? {!((place[14] || place[15]) && shot_end_now), !(place[15] && shot_end_now), 1'b1} : 3'b000;
            step         <= issue ? issue_mask : 16'd0;
            zone_advance <= issue ? advance_mask : 16'd0;
            row_next     <= issue && sample_done && zone_end_now;
        end
    end

    // Select what travels with each slot
    always @(*) begin
        for (slot = 0; slot < 3; slot = slot + 1) begin
            chosen_channel[4*slot +: 4]  = 4'd0;
            chosen_sample[8*slot +: 8]   = 8'd0;
            chosen_phase[4*slot +: 4]    = 4'd0;
            chosen_weight[8*slot +: 8]   = 8'd0;
            chosen_offset[10*slot +: 10] = 10'd0;
            for (channel = 0; channel < 16; channel = channel + 1) begin
                if (place[(channel - slot + 16) % 16]) begin
                    chosen_channel[4*slot +: 4]  = chosen_channel[4*slot +: 4] | channel[3:0];
                    chosen_sample[8*slot +: 8]   = chosen_sample[8*slot +: 8] | sample[8*channel +: 8];
                    chosen_phase[4*slot +: 4]    = chosen_phase[4*slot +: 4] | phase[4*channel +: 4];
                    chosen_offset[10*slot +: 10] = chosen_offset[10*slot +: 10] | offset[10*channel +: 10];
                    if (aperture[channel]) begin
                        chosen_weight[8*slot +: 8] = chosen_weight[8*slot +: 8] | weight[8*channel +: 8];
                    end
                end
            end
        end
    end

    always @(posedge clk) begin
        slot_channel  <= chosen_channel;
        slot_sample   <= chosen_sample;
        slot_phase    <= chosen_phase;
        slot_weight   <= chosen_weight;
        slot_offset   <= chosen_offset;
        slot_close    <= {place[13], place[14], place[15]};
        slot_zone_end <= zone_end_now;
        slot_shot_end <= shot_end_now;
    end

endmodule

// Receive delay tracker

module delay_tracker #(
    parameter TAPS = 3
) (
    input  wire        clk,

    input  wire        rx_load,
    input  wire [15:0] rx_start,
    input  wire        start,
    input  wire [19:0] origin,
    input  wire        step,
    input  wire        zone_advance,

    input  wire        zone_load,
    input  wire        zone_preload,
    input  wire [3:0]  zone_field,

    input  wire [15:0] write_pointer,
    input  wire [15:0] arrival,

    output wire [7:0]  sample,
    output wire [3:0]  phase,
    output wire        aperture,
    output reg         ready,
    output reg         stale_read
);

    reg  [9:0]  position_low;
    reg  [9:0]  position_high;
    reg  [1:0]  carry;
    reg         started;
    reg         zone_aperture;
    reg  [4:0]  advance;
    reg         next_aperture;
    reg  [4:0]  next_advance;
    reg         lead_borrow;
    reg         lead_high;
    reg         lead_high_borrowed;

    wire [4:0]  field_advance = 5'd16 + {{2{zone_field[2]}}, zone_field[2:0]};
    wire [15:0] lead          = write_pointer - {position_high, position_low[9:4]};
    wire [15:0] read_position = {position_high, position_low[9:4]};
    wire [15:0] reach         = (TAPS > 3) ? arrival + 16'd3 : arrival;

    // Step the read position, or add the time origin at the start.
    // The origin input is zero outside the start cycle and one step short in it,
    // and the load clears the advance to one sample, so start needs no multiplexer here.
    // The add is split at bit 10, and the high part takes the carry a cycle later.
    always @(posedge clk) begin
        if (rx_load) begin
            position_low <= rx_start[9:0];
            carry        <= 2'd0;
        end else if (start || step) begin
            {carry, position_low} <= {2'd0, position_low} + {2'd0, origin[9:0]} + {7'd0, advance};
        end else begin
            carry <= 2'd0;
        end
    end

    // Add the high part of the origin, and the carry of the low part
    always @(posedge clk) begin
        if (rx_load) begin
            position_high <= {4'd0, rx_start[15:10]};
        end else begin
            position_high <= position_high + origin[19:10] + {8'd0, carry};
        end
    end

    // Hold the step size and aperture of this zone and the next
    always @(posedge clk) begin
        if (rx_load) begin
            zone_aperture <= 1'b0;
            advance       <= 5'd16;
        end else if (zone_load) begin
            zone_aperture <= zone_field[3];
            advance       <= field_advance;
        end else if (zone_advance) begin
            zone_aperture <= next_aperture;
            advance       <= next_advance;
        end
    end

    always @(posedge clk) begin
        if (zone_preload) begin
            next_aperture <= zone_field[3];
            next_advance  <= field_advance;
        end
    end

    // Compare with the write pointer.
    // Ready stays low for the compare made in the cycle after the start, which
    // sees the high part without its carry. Steps need no such hold, because
    // ready has settled four cycles after an issue and the scheduler issues a
    // channel at most every fifth cycle.
    always @(posedge clk) begin
        started <= start;
        ready   <= !lead[15] && !started;
    end

    // Compare the arrival count with the position a cycle ahead of the read.
    // The lead is over the limit when its high byte is not zero. The high bytes
    // are compared with and without the low bytes' borrow, and the borrow picks
    // one in the read cycle, so no cycle holds the whole subtraction. With more
    // than three taps the far word m-3 is the oldest one taken, hence the 3.
    always @(posedge clk) begin
        lead_borrow        <= reach[7:0] < read_position[7:0];
        lead_high          <= reach[15:8] != read_position[15:8];
        lead_high_borrowed <= reach[15:8] != read_position[15:8] + 8'd1;
    end

    // Flag a read of a word the memory no longer holds.
    // The position of the step cycle is still that of the cycle before, since
    // a channel steps at most every fifth cycle.
    always @(posedge clk) begin
        stale_read <= step && zone_aperture && (lead_borrow ? lead_high_borrowed : lead_high);
    end

    assign sample   = {position_high[1:0], position_low[9:4]};
    assign phase    = position_low[3:0];
    assign aperture = zone_aperture;

endmodule

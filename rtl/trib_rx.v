// Tributary ingress shell, pushing each channel byte with its channel number and mark
module trib_rx #(
    parameter NCH = 63
) (
    input         clk,
    input         rst_n,
    input  [7:0]  tin_data,
    input         tin_sync,
    input         tin_valid,
    output        push,
    output [14:0] push_data,
    input         full
);

    localparam [6:0] NO_CHANNEL = NCH;

    // Bus registers
    reg [7:0] bus_data;
    reg       bus_sync;
    reg       bus_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bus_data <= 8'd0;
            bus_sync <= 1'b0;
            bus_valid <= 1'b0;
        end else begin
            bus_data <= tin_data;
            bus_sync <= tin_sync;
            bus_valid <= tin_valid;
        end
    end

    // Slot count
    // channel belongs to the word now in the bus registers: 0 to NCH - 1 in the channel slots and
    // NO_CHANNEL in slot 0. A sync slot starts the count at slot 0, and after slot NCH the count
    // wraps to slot 0 whether or not that cycle is a sync slot. After reset the count rests at
    // NO_CHANNEL, so bytes are ignored until the first sync slot.
    wire      sync_slot = bus_sync & ~bus_valid;
    reg [6:0] channel;
    reg       counting;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            channel <= NO_CHANNEL;
            counting <= 1'b0;
        end else if (sync_slot) begin
            channel <= 7'd0;
            counting <= 1'b1;
        end else if (channel != NO_CHANNEL)
            channel <= channel + 7'd1;
        else if (counting)
            channel <= 7'd0;
    end

    // Push register
    reg        byte_pending;
    reg [14:0] byte_word;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            byte_pending <= 1'b0;
            byte_word <= 15'd0;
        end else begin
            byte_pending <= bus_valid & (channel != NO_CHANNEL);
            byte_word <= {bus_sync, channel[5:0], bus_data};
        end
    end

    assign push = byte_pending & ~full;
    assign push_data = byte_word;

endmodule

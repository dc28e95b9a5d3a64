// Egress unit: merges the banks onto the east hit port and the backend FIFO and port.
module bct_egress (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         port_reset_n,     // synchronizer output, one edge ahead of reset_n
    input  wire         tag_reset_n,      // low once both resets have held four clk edges
    input  wire         scan_en,

    input  wire [3:0]   bank_hit_valid,
    input  wire [311:0] bank_hit_data,
    output reg  [3:0]   bank_hit_credit,
    input  wire [3:0]   bank_miss_valid,
    input  wire [243:0] bank_miss_data,
    output reg  [3:0]   bank_miss_credit,
    output reg  [3:0]   bank_miss_done_valid,
    output reg  [4:0]   bank_miss_done_id,

    output reg          hit_valid,
    input  wire         hit_ready,
    output reg  [79:0]  hit_data,
    output reg          write_accepted,   // a descriptor with the write opcode was accepted on hit_*
    output reg          be_valid,
    input  wire         be_ready,
    output reg  [63:0]  be_data,

    input  wire         sweep_done,
    output reg          flush_sent,
    output reg  [3:0]   flush_tag,

    input  wire         cfg_in_valid,
    input  wire [49:0]  cfg_in_data,
    output wire         cfg_out_valid,
    output wire [49:0]  cfg_out_data
);

    localparam HIT_CREDITS = 8;
    localparam MISS_CREDITS = 4;

    // PER-BANK QUEUES
    // Each queue holds exactly the credits of its stream, so a bank never sends into a full one. The queues have no
    // bypass, so every bank output goes straight into a queue register and the merges start from registers.
    wire [3:0]   hit_head_valid;
    wire [311:0] hit_head_data;
    wire [3:0]   hit_take;
    wire [3:0]   miss_head_valid;
    wire [243:0] miss_head_data;
    wire [3:0]   miss_take;

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_bank
            wire [3:0] hit_count;
            wire [2:0] miss_count;

            bct_ingress_queue #(
                .WIDTH        (78),
                .DEPTH        (HIT_CREDITS),
                .POINTER_BITS (3),
                .COUNT_BITS   (4),
                .BYPASS       (0)
            ) u_hit_queue (
                .clk       (clk),
                .reset_n   (reset_n),
                .scan_en   (scan_en),
                .in_valid  (bank_hit_valid[b]),
                .in_data   (bank_hit_data[b*78 +: 78]),
                .out_take  (hit_take[b]),
                .out_valid (hit_head_valid[b]),
                .out_data  (hit_head_data[b*78 +: 78]),
                .count     (hit_count)
            );

            bct_ingress_queue #(
                .WIDTH        (61),
                .DEPTH        (MISS_CREDITS),
                .POINTER_BITS (2),
                .COUNT_BITS   (3),
                .BYPASS       (0)
            ) u_miss_queue (
                .clk       (clk),
                .reset_n   (reset_n),
                .scan_en   (scan_en),
                .in_valid  (bank_miss_valid[b]),
                .in_data   (bank_miss_data[b*61 +: 61]),
                .out_take  (miss_take[b]),
                .out_valid (miss_head_valid[b]),
                .out_data  (miss_head_data[b*61 +: 61]),
                .count     (miss_count)
            );
        end
    endgenerate

    // HIT MERGE AND EAST PORT
    wire        hit_load = !hit_valid || hit_ready;
    wire        hit_merge_valid;
    wire [77:0] hit_merge_data;
    wire [1:0]  hit_merge_bank;

    bct_egress_merge #(
        .WIDTH (78)
    ) u_hit_merge (
        .clk        (clk),
        .reset_n    (reset_n),
        .head_valid (hit_head_valid),
        .head_data  (hit_head_data),
        .load       (hit_load),
        .out_valid  (hit_merge_valid),
        .out_data   (hit_merge_data),
        .out_bank   (hit_merge_bank),
        .take       (hit_take)
    );

    always @(posedge clk) begin
        if (!reset_n || !port_reset_n)
            hit_valid <= 1'b0;
        else if (hit_load)
            hit_valid <= hit_merge_valid;
    end

    // The bank bits go into the slot field, bits 51:50
    always @(posedge clk) begin
        if (hit_load)
            hit_data <= {hit_merge_data[77:50], hit_merge_bank, hit_merge_data[49:0]};
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            bank_hit_credit <= 4'b0000;
            write_accepted <= 1'b0;
        end else begin
            bank_hit_credit <= (hit_valid && hit_ready) ? (4'b0001 << hit_data[51:50]) : 4'b0000;
            write_accepted <= hit_valid && hit_ready && (hit_data[76:74] == 3'd1);
        end
    end

    // MISS MERGE
    reg  [6:0]  fifo_count;
    reg  [5:0]  fifo_write_pointer;
    reg  [5:0]  fifo_read_pointer;
    wire        miss_load = !fifo_count[6];
    wire        miss_merge_valid;
    wire [60:0] miss_merge_data;
    wire [1:0]  miss_merge_bank;

    bct_egress_merge #(
        .WIDTH (61)
    ) u_miss_merge (
        .clk        (clk),
        .reset_n    (reset_n),
        .head_valid (miss_head_valid),
        .head_data  (miss_head_data),
        .load       (miss_load),
        .out_valid  (miss_merge_valid),
        .out_data   (miss_merge_data),
        .out_bank   (miss_merge_bank),
        .take       (miss_take)
    );

    always @(posedge clk) begin
        if (!reset_n)
            bank_miss_credit <= 4'b0000;
        else
            bank_miss_credit <= miss_take;
    end

    // Bank bits go into the id of both types and into the slot of a fill answer
    wire        miss_is_answer = miss_merge_data[60];
    wire [12:0] miss_middle = miss_is_answer ? {miss_merge_bank, miss_merge_data[23:13]} : miss_merge_data[25:13];
    wire [63:0] fifo_write_data = {1'b0, miss_is_answer, miss_merge_data[59:26], miss_middle, miss_merge_bank, miss_merge_data[12:0]};

    // BACKEND FIFO
    wire        fifo_write = miss_merge_valid && miss_load;
    wire        fifo_read;
    wire [63:0] fifo_read_data;

    bct_fifo_ram u_fifo_ram (
        .clk           (clk),
        .read_enable   (fifo_read),
        .read_address  (fifo_read_pointer),
        .read_data     (fifo_read_data),
        .write_enable  (fifo_write),
        .write_address (fifo_write_pointer),
        .write_data    (fifo_write_data)
    );

    always @(posedge clk) begin
        if (!reset_n) begin
            fifo_count <= 7'd0;
            fifo_write_pointer <= 6'd0;
            fifo_read_pointer <= 6'd0;
        end else begin
            if (fifo_write)
                fifo_write_pointer <= fifo_write_pointer + 6'd1;
            if (fifo_read)
                fifo_read_pointer <= fifo_read_pointer + 6'd1;
            if (fifo_write && !fifo_read)
                fifo_count <= fifo_count + 7'd1;
            else if (fifo_read && !fifo_write)
                fifo_count <= fifo_count - 7'd1;
        end
    end

    // BACKEND PORT
    // The read data arrives a cycle after the read, so a read is issued only while the port
    // register and the skid register will have room for it whatever be_ready does.
    reg        skid_valid;
    reg [63:0] skid_data;
    reg        read_pending;
    reg        flush_pending;

    wire       be_accept = be_valid && be_ready;
    wire       be_load = !be_valid || be_ready;
    wire [1:0] messages_held = {1'b0, be_valid} + {1'b0, skid_valid} + {1'b0, read_pending} - {1'b0, be_accept};
    wire       flush_start = flush_pending && sweep_done;

    assign fifo_read = !flush_pending && (fifo_count != 7'd0) && (messages_held <= 2'd1);

    always @(posedge clk) begin
        if (!reset_n) begin
            skid_valid <= 1'b0;
            read_pending <= 1'b0;
            flush_pending <= 1'b1;
        end else begin
            read_pending <= fifo_read;
            if (be_load)
                skid_valid <= skid_valid && read_pending;
            else
                skid_valid <= skid_valid || read_pending;
            if (be_load && flush_start)
                flush_pending <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (read_pending && (skid_valid || !be_load))
            skid_data <= fifo_read_data;
    end

    always @(posedge clk) begin
        if (!reset_n || !port_reset_n)
            be_valid <= 1'b0;
        else if (be_load)
            be_valid <= skid_valid || read_pending || flush_start;
    end

    always @(posedge clk) begin
        if (be_load) begin
            if (skid_valid)
                be_data <= skid_data;
            else if (read_pending)
                be_data <= fifo_read_data;
            else
                be_data <= {2'b10, 58'd0, flush_tag + 4'd1};
        end
    end

    // ACCEPTED MESSAGES
    reg read_accepted;
    reg answer_accepted;

    always @(posedge clk) begin
        if (!reset_n) begin
            read_accepted <= 1'b0;
            answer_accepted <= 1'b0;
            flush_sent <= 1'b0;
            bank_miss_done_valid <= 4'b0000;
        end else begin
            read_accepted <= be_accept && (be_data[63:62] == 2'b00);
            answer_accepted <= be_accept && (be_data[63:62] == 2'b01);
            if (be_accept && (be_data[63:62] == 2'b10))
                flush_sent <= 1'b1;
            bank_miss_done_valid <= (be_accept && (be_data[63:62] == 2'b01)) ? (4'b0001 << be_data[14:13]) : 4'b0000;
        end
    end

    always @(posedge clk) begin
        bank_miss_done_id <= be_data[12:8];
    end

    // FLUSH TAG
    // The tag is the one of the latest FLUSH that the backend accepted. Neither reset alone clears it, because a
    // FLUSH_DONE can still be owed for an earlier FLUSH across either one.
    always @(posedge clk) begin
        if (!tag_reset_n)
            flush_tag <= 4'd0;
        else if (be_accept && (be_data[63:62] == 2'b10))
            flush_tag <= flush_tag + 4'd1;
    end

    // CHAIN HOP
    // The chain leaves the last bank at the south end of the west strip, far from the station's neighbours, so it is
    // registered once beside that bank. The ring interface waits for each frame, so the cycle costs nothing else.
    reg        hop_valid;
    reg [49:0] hop_data;

    always @(posedge clk) begin
        if (!reset_n)
            hop_valid <= 1'b0;
        else
            hop_valid <= cfg_in_valid;
    end

    always @(posedge clk) begin
        hop_data <= cfg_in_data;
    end

    // CONFIGURATION STATION 6
    bct_egress_station u_station (
        .clk             (clk),
        .reset_n         (reset_n),
        .cfg_in_valid    (hop_valid),
        .cfg_in_data     (hop_data),
        .cfg_out_valid   (cfg_out_valid),
        .cfg_out_data    (cfg_out_data),
        .read_accepted   (read_accepted),
        .answer_accepted (answer_accepted)
    );

endmodule

// Ingress unit: west ports, volume table, hash to bank and set, and per-bank lookup and fill queues.
module bct_ingress (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         port_reset_n,     // synchronizer output, one edge ahead of reset_n
    input  wire         scan_en,

    input  wire         lk_valid,
    output reg          lk_ready,
    input  wire [79:0]  lk_data,
    input  wire         fill_valid,
    output reg          fill_ready,
    input  wire [63:0]  fill_data,

    output wire [3:0]   bank_lk_valid,
    input  wire [3:0]   bank_lk_ready,
    output wire [359:0] bank_lk_data,
    output wire [3:0]   bank_fill_valid,
    input  wire [3:0]   bank_fill_ready,
    output wire [239:0] bank_fill_data,

    input  wire         flush_sent,
    input  wire [3:0]   flush_tag,
    output wire         sweep_done,
    output reg          core_ready,
    input  wire         write_accepted,   // a write's descriptor was accepted on hit_*, registered in the egress

    input  wire         cfg_in_valid,
    input  wire [49:0]  cfg_in_data,
    output wire         cfg_out_valid,
    output wire [49:0]  cfg_out_data
);

    localparam LOOKUP_QUEUE_DEPTH = 6;
    localparam FILL_QUEUE_DEPTH = 4;

    // WEST PORT REGISTERS
    // A lookup stays in the west register while the station has the table port or holds lookups after a salt change
    wire       station_plan;
    wire       station_steal;
    reg        west_lookup_valid;
    reg [79:0] west_lookup;
    reg        west_fill_valid;
    reg [63:0] west_fill;

    always @(posedge clk) begin
        if (!reset_n) begin
            west_lookup_valid <= 1'b0;
            west_fill_valid <= 1'b0;
        end else begin
            west_lookup_valid <= (lk_valid && lk_ready) || (west_lookup_valid && station_steal);
            west_fill_valid <= fill_valid && fill_ready;
        end
    end

    // The data registers load on the registered ready, so no valid input reaches an enable
    always @(posedge clk) begin
        if (lk_ready)
            west_lookup <= lk_data;
        if (fill_ready)
            west_fill <= fill_data;
    end

    // TABLE SWEEP
    reg       sweep_active;
    reg [7:0] sweep_address;

    always @(posedge clk) begin
        if (!reset_n) begin
            sweep_active <= 1'b1;
            sweep_address <= 8'd0;
        end else if (sweep_active) begin
            sweep_address <= sweep_address + 8'd1;
            if (sweep_address == 8'd255)
                sweep_active <= 1'b0;
        end
    end

    assign sweep_done = !sweep_active;

    // TABLE PORT
    // The sweep has the port first, then the station, then the lookup in the west register
    wire        station_enable;
    wire        station_write;
    wire [9:0]  station_volume;
    wire [12:0] station_write_data;

    reg  [3:0]  table_enable;
    reg         table_write;
    reg  [7:0]  table_address;
    reg  [31:0] table_write_data;
    reg  [1:0]  read_select;
    wire [127:0] table_read_data;
    wire [12:0] table_entry = table_read_data[read_select*32 +: 13];

    always @* begin
        if (sweep_active) begin
            table_enable = 4'b1111;
            table_write = 1'b1;
            table_address = sweep_address;
            table_write_data = 32'd0;
        end else if (station_steal) begin
            table_enable = station_enable ? (4'b0001 << station_volume[9:8]) : 4'b0000;
            table_write = station_write;
            table_address = station_volume[7:0];
            table_write_data = {19'd0, station_write_data};
        end else begin
            table_enable = west_lookup_valid ? (4'b0001 << west_lookup[79:78]) : 4'b0000;
            table_write = 1'b0;
            table_address = west_lookup[77:70];
            table_write_data = 32'd0;
        end
    end

    always @(posedge clk) begin
        read_select <= station_steal ? station_volume[9:8] : west_lookup[79:78];
    end

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_table
            bct_volume_ram u_volume_ram (
                .clk          (clk),
                .enable       (table_enable[b]),
                .write_enable (table_write),
                .address      (table_address),
                .write_data   (table_write_data),
                .read_data    (table_read_data[b*32 +: 32])
            );
        end
    endgenerate

    // LOOKUP STAGE 1
    // A lookup reads the table as it leaves the west register, once, however long the station held it there
    wire       lookup_issued = west_lookup_valid && !station_steal;
    reg        stage1_valid;
    reg [79:0] stage1_lookup;

    always @(posedge clk) begin
        if (!reset_n)
            stage1_valid <= 1'b0;
        else
            stage1_valid <= lookup_issued;
    end

    always @(posedge clk) begin
        stage1_lookup <= west_lookup;
    end

    // LOOKUP STAGE 2
    // Entry bits: 0 enable, 1 write-around, 11:2 salt
    wire [9:0] lookup_index = stage1_lookup[42:33] ^ table_entry[11:2];

    reg        stage2_valid;
    reg [1:0]  stage2_bank;
    reg [89:0] stage2_lookup;

    always @(posedge clk) begin
        if (!reset_n)
            stage2_valid <= 1'b0;
        else
            stage2_valid <= stage1_valid;
    end

    always @(posedge clk) begin
        stage2_bank <= lookup_index[9:8];
        stage2_lookup <= {stage1_lookup[79:33], lookup_index[7:0], stage1_lookup[32:0], table_entry[1], table_entry[0]};
    end

    // WRITES IN FLIGHT
    // Write lookups past the table read whose descriptor (WRITE, BYPASS or RETRY) has not yet been accepted on hit_*.
    // At most 66 can be counted: two in stages 1 and 2, and per bank six in its queue, two in its skid buffer and
    // eight holding its hit credits, whose return reaches the bank after the decrement here.
    wire      write_issued = lookup_issued && (west_lookup[24:22] == 3'd1);
    reg [6:0] writes_in_flight;

    always @(posedge clk) begin
        if (!reset_n)
            writes_in_flight <= 7'd0;
        else if (write_issued && !write_accepted)
            writes_in_flight <= writes_in_flight + 7'd1;
        else if (write_accepted && !write_issued)
            writes_in_flight <= writes_in_flight - 7'd1;
    end

    // FILL ROUTING
    reg  flush_done_seen;
    wire fill_is_read_done = (west_fill[63:62] == 2'b00);
    wire fill_is_flush_done = (west_fill[63:62] == 2'b01);
    wire fill_routed = west_fill_valid && fill_is_read_done && flush_done_seen;
    wire fill_tag_match = (west_fill[3:0] == flush_tag);
    wire flush_done_arrived = west_fill_valid && fill_is_flush_done && fill_tag_match && flush_sent && !flush_done_seen;
    wire fill_dropped = west_fill_valid && !fill_routed && !flush_done_arrived;
    wire [59:0] routed_fill = {west_fill[12:8], west_fill[61:15], west_fill[7:0]};

    always @(posedge clk) begin
        if (!reset_n)
            flush_done_seen <= 1'b0;
        else if (flush_done_arrived)
            flush_done_seen <= 1'b1;
    end

    // Registered, because it crosses to the ring clock
    always @(posedge clk) begin
        if (!reset_n)
            core_ready <= 1'b0;
        else
            core_ready <= !sweep_active && flush_done_seen;
    end

    // PER-BANK QUEUES
    // A full queue must still take every lookup or fill already past the registered ready, so
    // each ready counts the west register, stage 1, stage 2 and one more transfer as headed for
    // the same bank.
    wire [2:0] lookups_in_flight = {2'b00, west_lookup_valid} + {2'b00, stage1_valid} + {2'b00, lk_ready} + 3'd1;
    wire [1:0] fills_in_flight = {1'b0, fill_ready} + 2'd1;
    wire [3:0] lookup_room;
    wire [3:0] fill_room;

    // The banks' readies are registered here as well, so no path runs from a bank through the
    // top and back into a bank in one cycle. Each bank's skid buffer holds the one lookup or fill
    // that can arrive after its ready falls.
    reg  [3:0] bank_lk_open;
    reg  [3:0] bank_fill_open;

    always @(posedge clk) begin
        if (!reset_n) begin
            bank_lk_open <= 4'd0;
            bank_fill_open <= 4'd0;
        end else begin
            bank_lk_open <= bank_lk_ready;
            bank_fill_open <= bank_fill_ready;
        end
    end

    generate
        for (b = 0; b < 4; b = b + 1) begin : g_bank
            wire       lookup_for_bank = stage2_valid && (stage2_bank == b);
            wire       fill_for_bank = fill_routed && (west_fill[14:13] == b);
            wire       lookup_head_valid;
            wire       fill_head_valid;
            wire [2:0] lookup_count;
            wire [2:0] fill_count;

            bct_ingress_queue #(
                .WIDTH        (90),
                .DEPTH        (LOOKUP_QUEUE_DEPTH),
                .POINTER_BITS (3),
                .COUNT_BITS   (3)
            ) u_lookup_queue (
                .clk       (clk),
                .reset_n   (reset_n),
                .scan_en   (scan_en),
                .in_valid  (lookup_for_bank),
                .in_data   (stage2_lookup),
                .out_take  (bank_lk_open[b]),
                .out_valid (lookup_head_valid),
                .out_data  (bank_lk_data[b*90 +: 90]),
                .count     (lookup_count)
            );

            bct_ingress_queue #(
                .WIDTH        (60),
                .DEPTH        (FILL_QUEUE_DEPTH),
                .POINTER_BITS (2),
                .COUNT_BITS   (3)
            ) u_fill_queue (
                .clk       (clk),
                .reset_n   (reset_n),
                .scan_en   (scan_en),
                .in_valid  (fill_for_bank),
                .in_data   (routed_fill),
                .out_take  (bank_fill_open[b]),
                .out_valid (fill_head_valid),
                .out_data  (bank_fill_data[b*60 +: 60]),
                .count     (fill_count)
            );

            assign bank_lk_valid[b] = lookup_head_valid && bank_lk_open[b];
            assign bank_fill_valid[b] = fill_head_valid && bank_fill_open[b];
            assign lookup_room[b] = ({1'b0, lookup_count} + {3'd0, lookup_for_bank} + {1'b0, lookups_in_flight}) <= LOOKUP_QUEUE_DEPTH;
            assign fill_room[b] = ({1'b0, fill_count} + {3'd0, fill_for_bank} + {2'b00, fills_in_flight}) <= FILL_QUEUE_DEPTH;
        end
    endgenerate

    // PORT READY
    always @(posedge clk) begin
        if (!reset_n || !port_reset_n) begin
            lk_ready <= 1'b0;
            fill_ready <= 1'b0;
        end else begin
            lk_ready <= !sweep_active && flush_done_seen && !station_plan && (&lookup_room);
            fill_ready <= !sweep_active && (&fill_room);
        end
    end

    // CONFIGURATION STATION 1
    bct_ingress_station u_station (
        .clk                (clk),
        .reset_n            (reset_n),
        .cfg_in_valid       (cfg_in_valid),
        .cfg_in_data        (cfg_in_data),
        .cfg_out_valid      (cfg_out_valid),
        .cfg_out_data       (cfg_out_data),
        .table_plan         (station_plan),
        .table_steal        (station_steal),
        .table_enable       (station_enable),
        .table_write        (station_write),
        .table_volume       (station_volume),
        .table_write_data   (station_write_data),
        .table_read_data    (table_entry),
        .writes_pending     (writes_in_flight != 7'd0),
        .lookup_accepted    (lookup_issued),
        .fill_dropped       (fill_dropped)
    );

endmodule

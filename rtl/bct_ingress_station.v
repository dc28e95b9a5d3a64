// Configuration station 1: the volume table and the ingress counters.
module bct_ingress_station (
    input  wire        clk,
    input  wire        reset_n,

    input  wire        cfg_in_valid,
    input  wire [49:0] cfg_in_data,
    output reg         cfg_out_valid,
    output reg  [49:0] cfg_out_data,

    output wire        table_plan,
    output wire        table_steal,
    output wire        table_enable,
    output wire        table_write,
    output wire [9:0]  table_volume,
    output wire [12:0] table_write_data,
    input  wire [12:0] table_read_data,
    input  wire        writes_pending,    // a write lookup past the table read owes its descriptor

    input  wire        lookup_accepted,
    input  wire        fill_dropped
);

    localparam STATE_IDLE = 2'd0;
    localparam STATE_PLAN = 2'd1;
    localparam STATE_READ = 2'd2;
    localparam STATE_WRITE = 2'd3;

    localparam ERROR_REFUSED = 32'd1;

    // FRAME FIELDS
    wire        in_write = cfg_in_data[49];
    wire        in_done = cfg_in_data[48];
    wire [2:0]  in_hop = cfg_in_data[46:44];
    wire [11:0] in_register = cfg_in_data[43:32];
    wire [31:0] in_data = cfg_in_data[31:0];
    wire        in_for_station = cfg_in_valid && !in_done && (in_hop == 3'd0);

    wire in_volume = (in_register[11:10] == 2'b00);
    wire in_lookups = (in_register == 12'h400);
    wire in_fill_drops = (in_register == 12'h401);

    // COUNTERS
    reg [31:0] lookups;
    reg [31:0] fill_drops;

    // The carry of each increment marks a saturated counter
    wire [32:0] lookups_next = {1'b0, lookups} + 33'd1;
    wire [32:0] fill_drops_next = {1'b0, fill_drops} + 33'd1;

    wire write_lookups = in_for_station && in_write && in_lookups;
    wire write_fill_drops = in_for_station && in_write && in_fill_drops;

    always @(posedge clk) begin
        if (!reset_n) begin
            lookups <= 32'd0;
            fill_drops <= 32'd0;
        end else begin
            if (write_lookups)
                lookups <= in_data;
            else if (lookup_accepted && !lookups_next[32])
                lookups <= lookups_next[31:0];

            if (write_fill_drops)
                fill_drops <= in_data;
            else if (fill_dropped && !fill_drops_next[32])
                fill_drops <= fill_drops_next[31:0];
        end
    end

    // VOLUME ACCESS
    // A write reads the entry and writes it in the next cycle, so that a salt change on a volume
    // enabled since the last core reset is refused. Bit 12 is read-only and set by the first
    // write that enables. The plan output goes high a cycle ahead of each port cycle, so the
    // registered lk_ready is low while the station has the port.
    reg [1:0]  state;
    reg        frame_write;
    reg [11:0] frame_register;
    reg [11:0] frame_data;

    wire        salt_changed = (table_read_data[11:2] != frame_data[11:2]);
    wire        refused = table_read_data[12] && salt_changed;
    wire [12:0] merged_entry = {table_read_data[12] | frame_data[0], frame_data[11:0]};

    // SALT HOLD
    // A new salt can move a block to another bank, whose READs wait only for the writes of their own
    // bank. After a salt change, lookups therefore stay in the west register until every write
    // that read the old entry has had its descriptor accepted. No write reads the table meanwhile,
    // so the count only falls. The ring response is not held.
    wire hold_start = (state == STATE_WRITE) && salt_changed && !refused && writes_pending;
    reg  salt_hold;

    always @(posedge clk) begin
        if (!reset_n)
            salt_hold <= 1'b0;
        else
            salt_hold <= hold_start || (salt_hold && writes_pending);
    end

    assign table_plan = (state == STATE_PLAN) || (state == STATE_READ && frame_write) || hold_start
                      || (salt_hold && writes_pending);
    assign table_steal = (state == STATE_READ) || (state == STATE_WRITE) || salt_hold;
    assign table_enable = (state == STATE_READ) || (state == STATE_WRITE && !refused);
    assign table_write = (state == STATE_WRITE);
    assign table_volume = frame_register[9:0];
    assign table_write_data = merged_entry;

    always @(posedge clk) begin
        if (!reset_n) begin
            state <= STATE_IDLE;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (in_for_station && in_volume)
                        state <= STATE_PLAN;
                end
                STATE_PLAN: begin
                    state <= STATE_READ;
                end
                STATE_READ: begin
                    state <= frame_write ? STATE_WRITE : STATE_IDLE;
                end
                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (state == STATE_IDLE && in_for_station) begin
            frame_write <= in_write;
            frame_register <= in_register;
            frame_data <= in_data[11:0];
        end
    end

    // A read is answered in the cycle after its port cycle, when the entry is at the macro output
    reg read_answer;

    always @(posedge clk) begin
        if (!reset_n)
            read_answer <= 1'b0;
        else
            read_answer <= (state == STATE_READ) && !frame_write;
    end

    // CHAIN OUTPUT
    always @(posedge clk) begin
        if (!reset_n) begin
            cfg_out_valid <= 1'b0;
        end else begin
            cfg_out_valid <= 1'b0;
            if (cfg_in_valid && !in_for_station) begin
                cfg_out_valid <= 1'b1;
                cfg_out_data <= in_done ? cfg_in_data : {cfg_in_data[49:47], in_hop - 3'd1, cfg_in_data[43:0]};
            end else if (in_for_station && in_lookups) begin
                cfg_out_valid <= 1'b1;
                cfg_out_data <= {in_write, 1'b1, 1'b0, in_hop, in_register, in_write ? in_data : lookups};
            end else if (in_for_station && in_fill_drops) begin
                cfg_out_valid <= 1'b1;
                cfg_out_data <= {in_write, 1'b1, 1'b0, in_hop, in_register, in_write ? in_data : fill_drops};
            end else if (in_for_station && !in_volume) begin
                cfg_out_valid <= 1'b1;
                cfg_out_data <= {in_write, 1'b1, 1'b1, in_hop, in_register, ERROR_REFUSED};
            end else if (read_answer) begin
                cfg_out_valid <= 1'b1;
                cfg_out_data <= {1'b0, 1'b1, 1'b0, 3'd0, frame_register, 19'd0, table_read_data};
            end else if (state == STATE_WRITE && refused) begin
                cfg_out_valid <= 1'b1;
                cfg_out_data <= {1'b1, 1'b1, 1'b1, 3'd0, frame_register, ERROR_REFUSED};
            end else if (state == STATE_WRITE) begin
                cfg_out_valid <= 1'b1;
                cfg_out_data <= {1'b1, 1'b1, 1'b0, 3'd0, frame_register, 19'd0, merged_entry};
            end
        end
    end

endmodule

// Per-bank queue, bypassed when empty unless built without the bypass.
module bct_ingress_queue #(
    parameter WIDTH = 90,
    parameter DEPTH = 6,
    parameter POINTER_BITS = 3,
    parameter COUNT_BITS = 3,
    parameter BYPASS = 1
) (
    input  wire                  clk,
    input  wire                  reset_n,
    input  wire                  scan_en,
    input  wire                  in_valid,
    input  wire [WIDTH-1:0]      in_data,
    input  wire                  out_take,
    output wire                  out_valid,
    output wire [WIDTH-1:0]      out_data,
    output reg  [COUNT_BITS-1:0] count
);

    reg  [POINTER_BITS-1:0] write_pointer;
    reg  [POINTER_BITS-1:0] read_pointer;
    wire [WIDTH*DEPTH-1:0]  entries;
    reg  [WIDTH-1:0]        head;

    localparam integer LAST_INDEX = DEPTH - 1;
    localparam [POINTER_BITS-1:0] LAST = LAST_INDEX[POINTER_BITS-1:0];

    reg  empty;                  // count is zero, held in a register of its own for the bypass select
    wire bypass_taken = (BYPASS != 0) && out_take && empty;
    wire push = in_valid && !bypass_taken;
    wire pop = out_take && !empty;

    // ENTRIES
    // The slot at the write pointer is free whenever data arrives, so it is written before the
    // bypass is decided. The push then only moves the pointer, which keeps the late take signal
    // off the data enables.
    genvar i;
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
            localparam [POINTER_BITS-1:0] SLOT = i;
            wire             entry_clk;
            reg  [WIDTH-1:0] data;

            bct_clock_gate u_gate (
                .clk         (clk),
                .enable      (in_valid && (write_pointer == SLOT)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                data <= in_data;
            end

            assign entries[i*WIDTH +: WIDTH] = data;
        end
    endgenerate

    // HEAD SELECT
    integer j;
    always @* begin
        head = entries[WIDTH-1:0];
        for (j = 1; j < DEPTH; j = j + 1) begin
            if (read_pointer == j[POINTER_BITS-1:0])
                head = entries[j*WIDTH +: WIDTH];
        end
    end

    generate
        if (BYPASS != 0) begin : g_bypass
            // A queue that feeds a bank drives the bank's pins from its entries through one AND-OR and the bypass
            // mux. Its read position and its empty flag are kept one-hot and once for each half of the data, so
            // that no select fans out to the whole bus or needs a decode.
            localparam integer LOW = WIDTH / 2;
            localparam integer HIGH = WIDTH - LOW;

            (* keep *) reg [DEPTH-1:0] low_select;
            (* keep *) reg [DEPTH-1:0] high_select;
            (* keep *) reg             low_empty;
            (* keep *) reg             high_empty;
            reg [LOW-1:0]              low_head;
            reg [HIGH-1:0]             high_head;

            always @(posedge clk) begin
                if (!reset_n) begin
                    low_select <= {{(DEPTH - 1){1'b0}}, 1'b1};
                    high_select <= {{(DEPTH - 1){1'b0}}, 1'b1};
                    low_empty <= 1'b1;
                    high_empty <= 1'b1;
                end else begin
                    if (pop) begin
                        low_select <= {low_select[DEPTH-2:0], low_select[DEPTH-1]};
                        high_select <= {high_select[DEPTH-2:0], high_select[DEPTH-1]};
                    end
                    if (push && !pop) begin
                        low_empty <= 1'b0;
                        high_empty <= 1'b0;
                    end else if (pop && !push) begin
                        low_empty <= (count == {{(COUNT_BITS - 1){1'b0}}, 1'b1});
                        high_empty <= (count == {{(COUNT_BITS - 1){1'b0}}, 1'b1});
                    end
                end
            end

            integer k;
            always @* begin
                low_head = {LOW{1'b0}};
                high_head = {HIGH{1'b0}};
                for (k = 0; k < DEPTH; k = k + 1) begin
                    low_head = low_head | ({LOW{low_select[k]}} & entries[k*WIDTH +: LOW]);
                    high_head = high_head | ({HIGH{high_select[k]}} & entries[k*WIDTH + LOW +: HIGH]);
                end
            end

            assign out_valid = in_valid || !empty;
            assign out_data = {high_empty ? in_data[WIDTH-1:LOW] : high_head, low_empty ? in_data[LOW-1:0] : low_head};
        end else begin : g_registered
            assign out_valid = !empty;
            assign out_data = head;
        end
    endgenerate

    // POINTERS
    always @(posedge clk) begin
        if (!reset_n) begin
            write_pointer <= {POINTER_BITS{1'b0}};
            read_pointer <= {POINTER_BITS{1'b0}};
            count <= {COUNT_BITS{1'b0}};
            empty <= 1'b1;
        end else begin
            if (push)
                write_pointer <= (write_pointer == LAST) ? {POINTER_BITS{1'b0}} : write_pointer + 1'b1;
            if (pop)
                read_pointer <= (read_pointer == LAST) ? {POINTER_BITS{1'b0}} : read_pointer + 1'b1;
            if (push && !pop) begin
                count <= count + 1'b1;
                empty <= 1'b0;
            end else if (pop && !push) begin
                count <= count - 1'b1;
                empty <= (count == {{(COUNT_BITS - 1){1'b0}}, 1'b1});
            end
        end
    end

endmodule

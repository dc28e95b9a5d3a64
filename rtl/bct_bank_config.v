// Configuration chain station of the bank with its event counters.
module bct_bank_config #(
  parameter MSHR_ENTRIES = 16
) (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        cfg_in_valid,
  input  wire [49:0] cfg_in_data,
  output reg         cfg_out_valid,
  output reg  [49:0] cfg_out_data,

  input  wire        count_lookup,
  input  wire        count_hit,
  input  wire        count_miss,
  input  wire        count_retry,
  input  wire        count_stale,
  input  wire [4:0]  mshr_busy,
  input  wire        mshr_stall
);

  localparam LOOKUPS   = 12'h000;
  localparam HITS      = 12'h001;
  localparam MISSES    = 12'h002;
  localparam RETRIES   = 12'h003;
  localparam STALE     = 12'h004;
  localparam MSHR_BUSY = 12'h005;
  localparam MSHR_SIZE = 12'h006;

  // INPUT REGISTER
  reg        frame_valid;
  reg [49:0] frame;

  always @(posedge clk) begin
    if (!rst_n) begin
      frame_valid <= 1'b0;
    end else begin
      frame_valid <= cfg_in_valid;
    end
  end

  always @(posedge clk) begin
    if (cfg_in_valid) begin
      frame <= cfg_in_data;
    end
  end

  wire        frame_write = frame[49];
  wire        frame_done = frame[48];
  wire [2:0]  frame_hops = frame[46:44];
  wire [11:0] frame_register = frame[43:32];
  wire [31:0] frame_data = frame[31:0];
  wire        here = frame_valid & ~frame_done & (frame_hops == 3'd0);

  // COUNTERS
  reg [31:0] lookups;
  reg [31:0] hits;
  reg [31:0] misses;
  reg [31:0] retries;
  reg [31:0] stale;

  wire write_here = here & frame_write;

  always @(posedge clk) begin
    if (!rst_n) begin
      lookups <= 32'd0;
      hits <= 32'd0;
      misses <= 32'd0;
      retries <= 32'd0;
      stale <= 32'd0;
    end else begin
      if (write_here && (frame_register == LOOKUPS)) begin
        lookups <= frame_data;
      end else if (count_lookup && (lookups != 32'hffffffff)) begin
        lookups <= lookups + 32'd1;
      end
      if (write_here && (frame_register == HITS)) begin
        hits <= frame_data;
      end else if (count_hit && (hits != 32'hffffffff)) begin
        hits <= hits + 32'd1;
      end
      if (write_here && (frame_register == MISSES)) begin
        misses <= frame_data;
      end else if (count_miss && (misses != 32'hffffffff)) begin
        misses <= misses + 32'd1;
      end
      if (write_here && (frame_register == RETRIES)) begin
        retries <= frame_data;
      end else if (count_retry && (retries != 32'hffffffff)) begin
        retries <= retries + 32'd1;
      end
      if (write_here && (frame_register == STALE)) begin
        stale <= frame_data;
      end else if (count_stale && (stale != 32'hffffffff)) begin
        stale <= stale + 32'd1;
      end
    end
  end

  // ACCESS
  reg [31:0] read_value;
  reg        error;

  always @(*) begin
    read_value = 32'd0;
    error = 1'b0;
    case (frame_register)
      LOOKUPS:   read_value = lookups;
      HITS:      read_value = hits;
      MISSES:    read_value = misses;
      RETRIES:   read_value = retries;
      STALE:     read_value = stale;
      MSHR_BUSY: begin
        read_value = {23'd0, mshr_stall, 3'd0, mshr_busy};
        error = frame_write;
      end
      MSHR_SIZE: begin
        read_value = MSHR_ENTRIES;
        error = frame_write;
      end
      default:   error = 1'b1;
    endcase
  end

  // OUTPUT REGISTER
  always @(posedge clk) begin
    if (!rst_n) begin
      cfg_out_valid <= 1'b0;
    end else begin
      cfg_out_valid <= frame_valid;
    end
  end

  always @(posedge clk) begin
    if (frame_valid) begin
      if (here) begin
        cfg_out_data <= {frame_write, 1'b1, error, frame_hops, frame_register,
                         error ? 32'd1 : (frame_write ? frame_data : read_value)};
      end else if (!frame_done) begin
        cfg_out_data <= {frame[49:47], frame_hops - 3'd1, frame[43:0]};
      end else begin
        cfg_out_data <= frame;
      end
    end
  end

endmodule

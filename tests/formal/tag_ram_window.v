// One way of the tag store, modelled exactly at one set chosen freely at the start and with free data elsewhere.
module bct_tag_ram (
  input  wire        clk,
  input  wire        enable,
  input  wire        write,
  input  wire [7:0]  address,
  input  wire [63:0] write_data,
  output reg  [63:0] read_data
);

  (* anyconst *) wire [7:0] window;
  (* anyseq *) wire [63:0] elsewhere;

  reg [63:0] word;

  // WINDOW_FREE drops the stored word, for the run that must fail
`ifdef WINDOW_FREE
  wire tracked = 1'b0;
`else
  wire tracked = (address == window);
`endif

  always @(posedge clk) begin
    if (enable) begin
      if (write) begin
        if (tracked) begin
          word <= write_data;
        end
      end else begin
        read_data <= tracked ? word : elsewhere;
      end
    end
  end

endmodule

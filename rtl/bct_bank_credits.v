// Resource reservation counters and the hit and miss credit counters.
module bct_bank_credits #(
  parameter MSHR_ENTRIES = 16,
  parameter WAITERS      = 64,
  parameter QUEUE_DEPTH  = 4,
  parameter HIT_CREDITS  = 8,
  parameter MISS_CREDITS = 4
) (
  input  wire       clk,
  input  wire       rst_n,

  input  wire       admit,
  input  wire       mshr_return,      // lookup at the MSHR stage did not allocate
  input  wire       mshr_free,        // entry freed by its last release
  input  wire [1:0] waiter_return,    // waiter reservations given back by the MSHR stage
  input  wire [1:0] waiter_free,      // waiter entries freed by a release
  input  wire       queue_return,     // lookup at the MSHR stage pushed no tag write
  input  wire       queue_take,       // tag write pushed by a freed entry
  input  wire       queue_drain,
  input  wire       hit_return,       // lookup at the MSHR stage waits for a fill
  input  wire       release_issue,
  input  wire       hit_send,
  input  wire       write_send,       // the descriptor sent is a write to the remote volume
  input  wire       hit_credit,
  input  wire       miss_send,
  input  wire       miss_credit,

  output wire       admit_room,
  output wire       release_room,
  output wire       hits_idle,        // every descriptor sent has been accepted
  output reg  [4:0] write_wait_next,  // credits to come back before every write sent is accepted
  output wire       miss_room,
  output reg        mshr_stall        // no MSHR entry was free for admission since the reset
);

  localparam [5:0] MSHR_FREE     = MSHR_ENTRIES[5:0];
  localparam [7:0] WAITER_FREE   = WAITERS[7:0];
  localparam [3:0] QUEUE_FREE    = QUEUE_DEPTH[3:0];
  localparam [4:0] HIT_FREE      = HIT_CREDITS[4:0];
  localparam [3:0] MISS_FREE     = MISS_CREDITS[3:0];

  reg [5:0] mshr_count;
  reg [7:0] waiter_count;
  reg [3:0] queue_count;
  reg [4:0] hit_count;
  reg [4:0] hit_credits;
  reg [3:0] miss_credits;
  reg [4:0] write_wait;

  // Releases are decided from registers alone, so admission leaves their share.
  assign release_room = (hit_count != 5'd0) & (queue_count != 4'd0);
  assign admit_room = (mshr_count != 6'd0)
                    & (waiter_count >= 8'd2)
                    & (queue_count > {3'd0, release_issue})
                    & (hit_count > {4'd0, release_issue});
  assign hits_idle = (hit_credits == HIT_FREE);
  assign miss_room = (miss_credits != 4'd0);

  // RESERVATION COUNTERS
  always @(posedge clk) begin
    if (!rst_n) begin
      mshr_count <= MSHR_FREE;
      waiter_count <= WAITER_FREE;
      queue_count <= QUEUE_FREE;
      hit_count <= HIT_FREE;
    end else begin
      mshr_count <= mshr_count - {5'd0, admit} + {5'd0, mshr_return} + {5'd0, mshr_free};
      waiter_count <= waiter_count - {6'd0, admit, 1'b0} + {6'd0, waiter_return} + {6'd0, waiter_free};
      queue_count <= queue_count - {3'd0, admit} + {3'd0, queue_return} - {3'd0, queue_take}
                   + {3'd0, queue_drain};
      hit_count <= hit_count - {4'd0, admit} + {4'd0, hit_return} - {4'd0, release_issue}
                 + {4'd0, hit_credit};
    end
  end

  // MSHR STALL
  // Set from the registered count alone, one edge after the cycle without a free entry, so that no gate is added
  // behind the admission decision.
  always @(posedge clk) begin
    if (!rst_n) begin
      mshr_stall <= 1'b0;
    end else if (mshr_count == 6'd0) begin
      mshr_stall <= 1'b1;
    end
  end

  // PORT CREDITS
  wire [4:0] hit_credits_next = hit_credits - {4'd0, hit_send} + {4'd0, hit_credit};

  always @(posedge clk) begin
    if (!rst_n) begin
      hit_credits <= HIT_FREE;
      miss_credits <= MISS_FREE;
    end else begin
      hit_credits <= hit_credits_next;
      miss_credits <= miss_credits - {3'd0, miss_send} + {3'd0, miss_credit};
    end
  end

  // WRITES NOT YET ACCEPTED
  // Credits come back in the order the descriptors were sent, so the newest write descriptor has
  // been accepted once as many credits have come back as were out when it was sent. Each MSHR entry
  // takes this count at allocation and sends its READ once that many credits are back.
  always @(*) begin
    write_wait_next = write_wait;
    if (write_send) begin
      write_wait_next = HIT_FREE - hit_credits_next;
    end else if (hit_credit && (write_wait != 5'd0)) begin
      write_wait_next = write_wait - 5'd1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      write_wait <= 5'd0;
    end else begin
      write_wait <= write_wait_next;
    end
  end

endmodule

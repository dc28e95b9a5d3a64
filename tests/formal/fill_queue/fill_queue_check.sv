// Fill queues of the ingress never hold an entry, checked on the whole top with every input free.
module fill_queue_check (
    input wire        clk,
    input wire        rst_n,
    input wire        ring_clk,
    input wire        ring_rst_n,
    input wire        lk_valid,
    input wire [79:0] lk_data,
    input wire        fill_valid,
    input wire [63:0] fill_data,
    input wire        hit_ready,
    input wire        be_ready,
    input wire        ring_in_valid,
    input wire [55:0] ring_in_data,
    input wire        scan_en,
    input wire [19:0] scan_in
);

    bct_top u_top (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .lk_valid       (lk_valid),
        .lk_ready       (),
        .lk_data        (lk_data),
        .fill_valid     (fill_valid),
        .fill_ready     (),
        .fill_data      (fill_data),
        .hit_valid      (),
        .hit_ready      (hit_ready),
        .hit_data       (),
        .be_valid       (),
        .be_ready       (be_ready),
        .be_data        (),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (),
        .ring_out_data  (),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       ()
    );

    // CHECKS FROM THE FIRST CORE RESET
    // The registers start in any state, so the checks begin once the core reset has reached the ingress.
    reg armed = 1'b0;

    always @(posedge clk) begin
        if (!u_top.core_reset_n)
            armed <= 1'b1;
    end

    `define FILL_QUEUE_CHECKS(b) \
        always @* begin \
            if (armed) begin \
                bank``b``_fill_taken: assert (!u_top.u_ingress.g_bank[b].fill_for_bank || u_top.u_ingress.bank_fill_open[b]); \
                bank``b``_no_push: assert (!u_top.u_ingress.g_bank[b].u_fill_queue.push); \
                bank``b``_no_pop: assert (!u_top.u_ingress.g_bank[b].u_fill_queue.pop); \
                bank``b``_count_zero: assert (u_top.u_ingress.g_bank[b].u_fill_queue.count == 3'd0); \
                bank``b``_empty: assert (u_top.u_ingress.g_bank[b].u_fill_queue.empty); \
                bank``b``_low_empty: assert (u_top.u_ingress.g_bank[b].u_fill_queue.g_bypass.low_empty); \
                bank``b``_high_empty: assert (u_top.u_ingress.g_bank[b].u_fill_queue.g_bypass.high_empty); \
            end \
        end

    `FILL_QUEUE_CHECKS(0)
    `FILL_QUEUE_CHECKS(1)
    `FILL_QUEUE_CHECKS(2)
    `FILL_QUEUE_CHECKS(3)

    `undef FILL_QUEUE_CHECKS

`ifdef FILL_QUEUE_INVARIANTS
    // INDUCTION INVARIANTS
    // Each bank's reset register follows the core reset by one edge, so its sweep runs one cycle behind the
    // ingress's. These relations carry that through the sweeps, the port ready, the west fill register and the
    // FLUSH done flag, so that a routed fill always finds bank_fill_open high. Each is checked like the others.
    wire       sweep_active = u_top.u_ingress.sweep_active;
    wire [7:0] sweep_address = u_top.u_ingress.sweep_address;
    wire       port_ready = u_top.u_ingress.fill_ready;
    wire       west_fill_valid = u_top.u_ingress.west_fill_valid;
    wire       flush_done_seen = u_top.u_ingress.flush_done_seen;

    `define BANK_INVARIANTS(b) \
        wire       bank``b``_reset_n = u_top.u_bank``b``.reset_n; \
        wire       bank``b``_open = u_top.u_bank``b``.u_tag_pipe.open; \
        wire [7:0] bank``b``_sweep_set = u_top.u_bank``b``.u_tag_pipe.sweep_set; \
        wire       bank``b``_ready = u_top.u_bank``b``.u_mshr.fill_ready; \
        wire       bank``b``_ready_seen = u_top.u_ingress.bank_fill_open[b]; \
        always @* begin \
            if (armed) begin \
                bank``b``_sweep_start: assert (!(sweep_active && sweep_address == 8'd0) || !bank``b``_reset_n); \
                bank``b``_sweep_step: assert (!(sweep_active && sweep_address != 8'd0) \
                        || (bank``b``_reset_n && !bank``b``_open && bank``b``_sweep_set == sweep_address - 8'd1)); \
                bank``b``_sweep_end: assert (sweep_active || (bank``b``_reset_n && (bank``b``_open || bank``b``_sweep_set == 8'd255))); \
                bank``b``_open_at_port_ready: assert (!port_ready || (bank``b``_reset_n && bank``b``_open)); \
                bank``b``_ready_at_west_fill: assert (!west_fill_valid || (bank``b``_reset_n && bank``b``_open && bank``b``_ready)); \
                bank``b``_ready_seen_at_flush_done: assert (!flush_done_seen || (bank``b``_reset_n && bank``b``_open && bank``b``_ready && bank``b``_ready_seen)); \
            end \
        end

    `BANK_INVARIANTS(0)
    `BANK_INVARIANTS(1)
    `BANK_INVARIANTS(2)
    `BANK_INVARIANTS(3)

    `undef BANK_INVARIANTS
`endif

`ifdef FILL_QUEUE_COVER
    // REACHABILITY
    // A routed fill reaches each bank's fill queue, so the checks above are not met by a dead path.
    `define REACH_COVER(b) \
        always @* begin \
            bank``b``_fill_reached: cover (armed && u_top.u_ingress.g_bank[b].fill_for_bank); \
        end

    `REACH_COVER(0)
    `REACH_COVER(1)
    `REACH_COVER(2)
    `REACH_COVER(3)

    `undef REACH_COVER
`endif

endmodule

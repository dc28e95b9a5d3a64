// The core clock side of the top around the egress: reset synchronizer and register, ingress, and four banks whose
// outputs are free except for the backend message valid of a quiet bank.
module top_egress_env #(
    parameter MUTANT = 0
) (
    input  wire         clk,
    input  wire         rst_n,
`ifdef FLUSH_TAG
    input  wire         tag_reset_n,
`endif
    input  wire         scan_en,

    input  wire         lk_valid,
    output wire         lk_ready,
    input  wire [79:0]  lk_data,
    input  wire         fill_valid,
    output wire         fill_ready,
    input  wire [63:0]  fill_data,
    output wire         hit_valid,
    input  wire         hit_ready,
    output wire [79:0]  hit_data,
    output wire         be_valid,
    input  wire         be_ready,
    output wire [63:0]  be_data,

    // ring interface, cut out
    input  wire         ring_cfg_valid,
    input  wire [49:0]  ring_cfg_data,
    output wire         core_ready,
    output wire         chain_back_valid,
    output wire [49:0]  chain_back_data,

    // banks, cut out
    output wire [3:0]   bank_lk_valid,
    input  wire [3:0]   bank_lk_ready,
    output wire [359:0] bank_lk_data,
    output wire [3:0]   bank_fill_valid,
    input  wire [3:0]   bank_fill_ready,
    output wire [239:0] bank_fill_data,
    input  wire [3:0]   bank_hit_valid,
    input  wire [311:0] bank_hit_data,
    output wire [3:0]   bank_hit_credit,
    input  wire [3:0]   bank_miss_free,
    input  wire [243:0] bank_miss_data,
    output wire [3:0]   bank_miss_credit,
    output wire [3:0]   bank_miss_done_valid,
    output wire [4:0]   bank_miss_done_id,
    output wire         bank_cfg_valid,
    output wire [49:0]  bank_cfg_data,
    input  wire         bank_cfg_back_valid,
    input  wire [49:0]  bank_cfg_back_data
);

    // RESETS
    wire core_reset_sync_n;
    reg  core_reset_n;

    bct_reset_sync u_core_reset_sync (
        .clk         (clk),
        .reset_in_n  (rst_n),
        .reset_out_n (core_reset_sync_n)
    );

    always @(posedge clk) begin
        core_reset_n <= core_reset_sync_n;
    end

    // BANK ABSTRACTION
    // What the bank_quiet proof shows of every bank: after its reset register has held the bank in reset, no
    // backend message leaves it until a lookup or fill is offered.
    reg  [3:0] bank_reset_held;
    reg  [3:0] bank_quiet;
    wire [3:0] bank_miss_valid = bank_miss_free & ~bank_quiet;

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_bank
            always @(posedge clk) begin
                bank_reset_held[b] <= core_reset_n;
                if (!bank_reset_held[b])
                    bank_quiet[b] <= 1'b1;
                else if (bank_lk_valid[b] || bank_fill_valid[b])
                    bank_quiet[b] <= 1'b0;
            end
        end
    endgenerate

    wire sweep_done;
    wire flush_sent;

`ifdef FLUSH_TAG
    // FLUSH TAG
    // The tag reset is left free, in place of the ring reset's synchronizer and the history of both resets, so the
    // tag may be cleared at any edge.
    wire [3:0] flush_tag;
`endif

    // WRITE ACCEPTANCE
    // The ingress's count of writes in flight is fed a free acceptance in place of the egress's, so the hold after a
    // salt change may end at any edge.
    (* anyseq *) wire write_accepted;

    bct_ingress u_ingress (
        .clk             (clk),
        .reset_n         (core_reset_n),
        .port_reset_n    (core_reset_sync_n),
        .scan_en         (scan_en),
        .lk_valid        (lk_valid),
        .lk_ready        (lk_ready),
        .lk_data         (lk_data),
        .fill_valid      (fill_valid),
        .fill_ready      (fill_ready),
        .fill_data       (fill_data),
        .bank_lk_valid   (bank_lk_valid),
        .bank_lk_ready   (bank_lk_ready),
        .bank_lk_data    (bank_lk_data),
        .bank_fill_valid (bank_fill_valid),
        .bank_fill_ready (bank_fill_ready),
        .bank_fill_data  (bank_fill_data),
        .flush_sent      (flush_sent),
`ifdef FLUSH_TAG
        .flush_tag       (flush_tag),
`endif
        .sweep_done      (sweep_done),
        .core_ready      (core_ready),
        .write_accepted  (write_accepted),
        .cfg_in_valid    (ring_cfg_valid),
        .cfg_in_data     (ring_cfg_data),
        .cfg_out_valid   (bank_cfg_valid),
        .cfg_out_data    (bank_cfg_data)
    );

    bct_egress_mutable #(
        .MUTANT (MUTANT)
    ) u_egress (
        .clk                  (clk),
        .reset_n              (core_reset_n),
        .port_reset_n         (core_reset_sync_n),
`ifdef FLUSH_TAG
        .tag_reset_n          (tag_reset_n),
`endif
        .scan_en              (scan_en),
        .bank_hit_valid       (bank_hit_valid),
        .bank_hit_data        (bank_hit_data),
        .bank_hit_credit      (bank_hit_credit),
        .bank_miss_valid      (bank_miss_valid),
        .bank_miss_data       (bank_miss_data),
        .bank_miss_credit     (bank_miss_credit),
        .bank_miss_done_valid (bank_miss_done_valid),
        .bank_miss_done_id    (bank_miss_done_id),
        .hit_valid            (hit_valid),
        .hit_ready            (hit_ready),
        .hit_data             (hit_data),
        .write_accepted       (),
        .be_valid             (be_valid),
        .be_ready             (be_ready),
        .be_data              (be_data),
        .sweep_done           (sweep_done),
        .flush_sent           (flush_sent),
`ifdef FLUSH_TAG
        .flush_tag            (flush_tag),
`endif
        .cfg_in_valid         (bank_cfg_back_valid),
        .cfg_in_data          (bank_cfg_back_data),
        .cfg_out_valid        (chain_back_valid),
        .cfg_out_data         (chain_back_data)
    );

endmodule

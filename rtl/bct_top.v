// Strathspey-BCT block-cache tag and hit/miss pipeline with four tag banks.
module bct_top #(
    parameter [5:0] RING_DEVICE = 6'd1
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        ring_clk,
    input  wire        ring_rst_n,

    input  wire        lk_valid,
    output wire        lk_ready,
    input  wire [79:0] lk_data,
    input  wire        fill_valid,
    output wire        fill_ready,
    input  wire [63:0] fill_data,

    output wire        hit_valid,
    input  wire        hit_ready,
    output wire [79:0] hit_data,
    output wire        be_valid,
    input  wire        be_ready,
    output wire [63:0] be_data,

    input  wire        ring_in_valid,
    input  wire [55:0] ring_in_data,
    output wire        ring_out_valid,
    output wire [55:0] ring_out_data,

    input  wire        scan_en,
    input  wire [19:0] scan_in,
    output wire [19:0] scan_out
);

    // RESETS
    wire core_reset_sync_n;
    wire ring_reset_n;
    reg  core_reset_n;    // drives the banks and every register of the top on clk

    bct_reset_sync u_core_reset_sync (
        .clk         (clk),
        .reset_in_n  (rst_n),
        .reset_out_n (core_reset_sync_n)
    );

    always @(posedge clk) begin
        core_reset_n <= core_reset_sync_n;
    end

    bct_reset_sync u_ring_reset_sync (
        .clk         (ring_clk),
        .reset_in_n  (ring_rst_n),
        .reset_out_n (ring_reset_n)
    );

    // The ring reset has a second synchronizer on clk, for the flush tag alone. The tag is cleared once both
    // synchronizers have been in reset at four clk edges in a row. Two resets given one after the other, with no
    // overlap at the pins, overlap in the synchronizers for at most three edges and leave the tag as it is.
    wire ring_reset_clk_n;
    reg  [3:0] both_reset_history;
    wire tag_reset_n;

    bct_reset_sync u_tag_reset_sync (
        .clk         (clk),
        .reset_in_n  (ring_rst_n),
        .reset_out_n (ring_reset_clk_n)
    );

    always @(posedge clk) begin
        both_reset_history <= {both_reset_history[2:0], !core_reset_sync_n && !ring_reset_clk_n};
    end

    assign tag_reset_n = !(&both_reset_history);

    // BANK BUSES
    wire [3:0]   bank_lk_valid;
    wire [3:0]   bank_lk_ready;
    wire [359:0] bank_lk_data;
    wire [3:0]   bank_fill_valid;
    wire [3:0]   bank_fill_ready;
    wire [239:0] bank_fill_data;
    wire [3:0]   bank_hit_valid;
    wire [311:0] bank_hit_data;
    wire [3:0]   bank_hit_credit;
    wire [3:0]   bank_miss_valid;
    wire [243:0] bank_miss_data;
    wire [3:0]   bank_miss_credit;
    wire [3:0]   bank_miss_done_valid;
    wire [4:0]   bank_miss_done_id;

    // CONFIGURATION CHAIN
    // Ring interface, ingress, banks 0 to 3, egress, and back to the ring interface
    wire [6:0]   chain_valid;
    wire [349:0] chain_data;

    // RESET SEQUENCE
    wire sweep_done;
    wire core_ready;
    wire flush_sent;
    wire [3:0] flush_tag;
    wire write_accepted;

    // RING INTERFACE
    bct_ring_if #(
        .RING_DEVICE (RING_DEVICE)
    ) u_ring_if (
        .ring_clk       (ring_clk),
        .ring_reset_n   (ring_reset_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .clk            (clk),
        .reset_n        (core_reset_n),
        .core_ready     (core_ready),
        .cfg_out_valid  (chain_valid[0]),
        .cfg_out_data   (chain_data[0 +: 50]),
        .cfg_in_valid   (chain_valid[6]),
        .cfg_in_data    (chain_data[300 +: 50])
    );

    // INGRESS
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
        .flush_tag       (flush_tag),
        .sweep_done      (sweep_done),
        .core_ready      (core_ready),
        .write_accepted  (write_accepted),
        .cfg_in_valid    (chain_valid[0]),
        .cfg_in_data     (chain_data[0 +: 50]),
        .cfg_out_valid   (chain_valid[1]),
        .cfg_out_data    (chain_data[50 +: 50])
    );

    // BANKS
    bct_bank u_bank0 (
        .clk             (clk),
        .rst_n           (core_reset_n),
        .lk_valid        (bank_lk_valid[0]),
        .lk_ready        (bank_lk_ready[0]),
        .lk_data         (bank_lk_data[0 +: 90]),
        .fill_valid      (bank_fill_valid[0]),
        .fill_ready      (bank_fill_ready[0]),
        .fill_data       (bank_fill_data[0 +: 60]),
        .hit_valid       (bank_hit_valid[0]),
        .hit_data        (bank_hit_data[0 +: 78]),
        .hit_credit      (bank_hit_credit[0]),
        .miss_valid      (bank_miss_valid[0]),
        .miss_data       (bank_miss_data[0 +: 61]),
        .miss_credit     (bank_miss_credit[0]),
        .miss_done_valid (bank_miss_done_valid[0]),
        .miss_done_id    (bank_miss_done_id),
        .cfg_in_valid    (chain_valid[1]),
        .cfg_in_data     (chain_data[50 +: 50]),
        .cfg_out_valid   (chain_valid[2]),
        .cfg_out_data    (chain_data[100 +: 50]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[3:0]),
        .scan_out        (scan_out[3:0])
    );

    bct_bank u_bank1 (
        .clk             (clk),
        .rst_n           (core_reset_n),
        .lk_valid        (bank_lk_valid[1]),
        .lk_ready        (bank_lk_ready[1]),
        .lk_data         (bank_lk_data[90 +: 90]),
        .fill_valid      (bank_fill_valid[1]),
        .fill_ready      (bank_fill_ready[1]),
        .fill_data       (bank_fill_data[60 +: 60]),
        .hit_valid       (bank_hit_valid[1]),
        .hit_data        (bank_hit_data[78 +: 78]),
        .hit_credit      (bank_hit_credit[1]),
        .miss_valid      (bank_miss_valid[1]),
        .miss_data       (bank_miss_data[61 +: 61]),
        .miss_credit     (bank_miss_credit[1]),
        .miss_done_valid (bank_miss_done_valid[1]),
        .miss_done_id    (bank_miss_done_id),
        .cfg_in_valid    (chain_valid[2]),
        .cfg_in_data     (chain_data[100 +: 50]),
        .cfg_out_valid   (chain_valid[3]),
        .cfg_out_data    (chain_data[150 +: 50]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[7:4]),
        .scan_out        (scan_out[7:4])
    );

    bct_bank u_bank2 (
        .clk             (clk),
        .rst_n           (core_reset_n),
        .lk_valid        (bank_lk_valid[2]),
        .lk_ready        (bank_lk_ready[2]),
        .lk_data         (bank_lk_data[180 +: 90]),
        .fill_valid      (bank_fill_valid[2]),
        .fill_ready      (bank_fill_ready[2]),
        .fill_data       (bank_fill_data[120 +: 60]),
        .hit_valid       (bank_hit_valid[2]),
        .hit_data        (bank_hit_data[156 +: 78]),
        .hit_credit      (bank_hit_credit[2]),
        .miss_valid      (bank_miss_valid[2]),
        .miss_data       (bank_miss_data[122 +: 61]),
        .miss_credit     (bank_miss_credit[2]),
        .miss_done_valid (bank_miss_done_valid[2]),
        .miss_done_id    (bank_miss_done_id),
        .cfg_in_valid    (chain_valid[3]),
        .cfg_in_data     (chain_data[150 +: 50]),
        .cfg_out_valid   (chain_valid[4]),
        .cfg_out_data    (chain_data[200 +: 50]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[11:8]),
        .scan_out        (scan_out[11:8])
    );

    bct_bank u_bank3 (
        .clk             (clk),
        .rst_n           (core_reset_n),
        .lk_valid        (bank_lk_valid[3]),
        .lk_ready        (bank_lk_ready[3]),
        .lk_data         (bank_lk_data[270 +: 90]),
        .fill_valid      (bank_fill_valid[3]),
        .fill_ready      (bank_fill_ready[3]),
        .fill_data       (bank_fill_data[180 +: 60]),
        .hit_valid       (bank_hit_valid[3]),
        .hit_data        (bank_hit_data[234 +: 78]),
        .hit_credit      (bank_hit_credit[3]),
        .miss_valid      (bank_miss_valid[3]),
        .miss_data       (bank_miss_data[183 +: 61]),
        .miss_credit     (bank_miss_credit[3]),
        .miss_done_valid (bank_miss_done_valid[3]),
        .miss_done_id    (bank_miss_done_id),
        .cfg_in_valid    (chain_valid[4]),
        .cfg_in_data     (chain_data[200 +: 50]),
        .cfg_out_valid   (chain_valid[5]),
        .cfg_out_data    (chain_data[250 +: 50]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[15:12]),
        .scan_out        (scan_out[15:12])
    );

    // EGRESS
    bct_egress u_egress (
        .clk                  (clk),
        .reset_n              (core_reset_n),
        .port_reset_n         (core_reset_sync_n),
        .tag_reset_n          (tag_reset_n),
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
        .write_accepted       (write_accepted),
        .be_valid             (be_valid),
        .be_ready             (be_ready),
        .be_data              (be_data),
        .sweep_done           (sweep_done),
        .flush_sent           (flush_sent),
        .flush_tag            (flush_tag),
        .cfg_in_valid         (chain_valid[5]),
        .cfg_in_data          (chain_data[250 +: 50]),
        .cfg_out_valid        (chain_valid[6]),
        .cfg_out_data         (chain_data[300 +: 50])
    );

    // TOP SCAN CHAINS
    // Bits 19:16 are the top's own chains, stitched after placement
    assign scan_out[19:16] = 4'b0000;

endmodule

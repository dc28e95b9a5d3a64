// Egress as the top places it, behind the core reset register, with every other input free.
module egress_env #(
    parameter MUTANT = 0
) (
    input  wire         clk,
    input  wire         core_reset_sync_n,
`ifdef FLUSH_TAG
    input  wire         tag_reset_n,
    output wire [3:0]   flush_tag,
`endif
    input  wire         scan_en,
    input  wire [3:0]   bank_hit_valid,
    input  wire [311:0] bank_hit_data,
    output wire [3:0]   bank_hit_credit,
    input  wire [3:0]   bank_miss_valid,
    input  wire [243:0] bank_miss_data,
    output wire [3:0]   bank_miss_credit,
    output wire [3:0]   bank_miss_done_valid,
    output wire [4:0]   bank_miss_done_id,
    output wire         hit_valid,
    input  wire         hit_ready,
    output wire [79:0]  hit_data,
    output wire         be_valid,
    input  wire         be_ready,
    output wire [63:0]  be_data,
    input  wire         sweep_done,
    output wire         flush_sent,
    input  wire         cfg_in_valid,
    input  wire [49:0]  cfg_in_data,
    output wire         cfg_out_valid,
    output wire [49:0]  cfg_out_data
);

    // CORE RESET REGISTER
    // The synchronizer output is left free. From the start of zeros this register holds the core in reset at the
    // first edge, as the top's own register does.
    reg core_reset_n;

    always @(posedge clk) begin
        core_reset_n <= core_reset_sync_n;
    end

    bct_egress_mutable #(
        .MUTANT (MUTANT)
    ) u_egress (
        .clk                  (clk),
        .reset_n              (core_reset_n),
        .port_reset_n         (core_reset_sync_n),
`ifdef FLUSH_TAG
        .tag_reset_n          (tag_reset_n),
        .flush_tag            (flush_tag),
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
        .be_valid             (be_valid),
        .be_ready             (be_ready),
        .be_data              (be_data),
        .sweep_done           (sweep_done),
        .flush_sent           (flush_sent),
        .cfg_in_valid         (cfg_in_valid),
        .cfg_in_data          (cfg_in_data),
        .cfg_out_valid        (cfg_out_valid),
        .cfg_out_data         (cfg_out_data)
    );

endmodule

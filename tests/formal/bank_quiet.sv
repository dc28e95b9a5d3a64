// A bank that has seen no lookup and no fill since its reset sends no backend message.
module bank_quiet #(
    parameter MUTANT = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        lk_valid,
    input  wire [89:0] lk_data,
    input  wire        fill_valid,
    input  wire [59:0] fill_data,
    input  wire        hit_credit,
    input  wire        miss_credit,
    input  wire        miss_done_valid,
    input  wire [4:0]  miss_done_id,
    input  wire        cfg_in_valid,
    input  wire [49:0] cfg_in_data,
    input  wire        scan_en,
    input  wire [3:0]  scan_in
);

    wire        lk_ready;
    wire        fill_ready;
    wire        hit_valid;
    wire [77:0] hit_data;
    wire        miss_valid;
    wire [60:0] miss_data;
    wire        cfg_out_valid;
    wire [49:0] cfg_out_data;
    wire [3:0]  scan_out;

    bct_bank_mutable #(
        .MUTANT (MUTANT)
    ) u_bank (
        .clk             (clk),
        .rst_n           (rst_n),
        .lk_valid        (lk_valid),
        .lk_ready        (lk_ready),
        .lk_data         (lk_data),
        .fill_valid      (fill_valid),
        .fill_ready      (fill_ready),
        .fill_data       (fill_data),
        .hit_valid       (hit_valid),
        .hit_data        (hit_data),
        .hit_credit      (hit_credit),
        .miss_valid      (miss_valid),
        .miss_data       (miss_data),
        .miss_credit     (miss_credit),
        .miss_done_valid (miss_done_valid),
        .miss_done_id    (miss_done_id),
        .cfg_in_valid    (cfg_in_valid),
        .cfg_in_data     (cfg_in_data),
        .cfg_out_valid   (cfg_out_valid),
        .cfg_out_data    (cfg_out_data),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    // QUIET MONITOR
    // The same register as the bank's own reset register, so quiet is set in the first cycle after the bank's
    // registers were reset, and cleared by the first lookup or fill offered after it.
    reg reset_held;
    reg quiet;

    always @(posedge clk) begin
        reset_held <= rst_n;
        if (!reset_held)
            quiet <= 1'b1;
        else if (lk_valid || fill_valid)
            quiet <= 1'b0;
    end

    always @* begin
        if (quiet)
            assert (!miss_valid);
    end

endmodule

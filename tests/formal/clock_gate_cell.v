// Cycle model of the kit's integrated clock gate for the proofs: a latch open while CLK is low.
module ICGx1_ASAP7_75t_R (
    input  wire ENA,
    input  wire SE,
    input  wire CLK,
    output wire GCLK
);

    reg open;

    always @* begin
        if (!CLK)
            open = ENA | SE;
    end

    assign GCLK = CLK & open;

endmodule

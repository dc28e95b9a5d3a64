// Integrated clock gate of the kit, left as a box whose output the proof cuts free.
(* blackbox *)
module ICGx1_ASAP7_75t_R (
    output wire GCLK,
    input  wire CLK,
    input  wire ENA,
    input  wire SE
);
endmodule

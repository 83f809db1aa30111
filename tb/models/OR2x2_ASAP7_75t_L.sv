// simulation model only, the library ships none for the lvt cell
module OR2x2_ASAP7_75t_L (
    input  logic A,
    input  logic B,
    output logic Y
);

    assign Y = A | B;

endmodule

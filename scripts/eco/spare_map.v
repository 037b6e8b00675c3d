// exclusive or and its complement as a MUX2 of the second input and its inverse, which the
// spare groups hold, in place of four NAND2 cells
module \$_XOR_ (input A, input B, output Y);
  wire B_n;
  \$_NOT_ invert (.A(B), .Y(B_n));
  \$_MUX_ select (.A(B), .B(B_n), .S(A), .Y(Y));
endmodule

module \$_XNOR_ (input A, input B, output Y);
  wire B_n;
  \$_NOT_ invert (.A(B), .Y(B_n));
  \$_MUX_ select (.A(B_n), .B(B), .S(A), .Y(Y));
endmodule

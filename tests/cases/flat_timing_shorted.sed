# Bad input for flat timing: a tie cell drives the rst_n port's net beside the port
s/^endmodule$/ TIEHIx1_ASAP7_75t_R flat_timing_short (.H(rst_n));\nendmodule/

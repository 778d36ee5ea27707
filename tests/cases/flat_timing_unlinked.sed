# Bad input for flat timing: u_bank2 refers to a module that no netlist defines
s/^\( *\)sf_bank u_bank2 (/\1sf_bank_unbuilt u_bank2 (/

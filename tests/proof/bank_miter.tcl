# ----------------------------------------------------------------------------
# bank_miter.tcl : two-phase miter of an address bank and its copy
# ----------------------------------------------------------------------------

set mutant $::env(PROOF_MUTANT)
set aiger  $::env(PROOF_AIG)

# The macro stays out, so its pins become ports of both banks.
yosys read_verilog -sv -lib tests/proof/macro_box.v
yosys read_slang --top tsu_addr_bank --top tsu_addr_bank_mut --single-unit \
    --ignore-timing --ignore-assertions \
    rtl/sueca_pkg.sv rtl/tsu_clock_gate.sv rtl/tsu_sram_256x64.sv rtl/tsu_addr_bank.sv \
    $mutant tests/proof/icg_model.v
yosys expose -input w:mem_rdata
yosys delete t:fakeram_256x64
yosys expose w:mem_ce w:mem_we w:mem_addr w:mem_wdata

yosys read_verilog -formal -sv tests/proof/bank_miter.sv
yosys hierarchy -check -top bank_miter
yosys proc
yosys flatten
yosys chformal -lower
yosys opt_clean

# One step per clock phase. Flip-flops and latches start at zero, and
# unknown values are zero in both banks alike.
yosys clk2fflogic
yosys setundef -zero
yosys setundef -undriven -zero
yosys setundef -init -zero
yosys opt -fast
yosys techmap
yosys opt -fast
yosys dffunmap
yosys aigmap
yosys opt_clean
yosys stat
yosys write_aiger -zinit $aiger

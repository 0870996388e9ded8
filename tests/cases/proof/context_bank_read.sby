# ==============================================================================
# context_bank_read.sby  Proof tasks for bank 1's SRAM A reads
# ==============================================================================

[tasks]
zero_start
reset_start
row_used
forwarded
no_forward

[options]
zero_start:  mode prove
reset_start: mode prove
row_used:    mode bmc
forwarded:   mode bmc
no_forward:  mode bmc

zero_start:  timeout 1800
reset_start: timeout 1800
row_used:    timeout 300
forwarded:   timeout 300
no_forward:  timeout 300

row_used:    depth 12
forwarded:   depth 12
no_forward:  depth 14

row_used:    expect fail
forwarded:   expect fail
no_forward:  expect fail

[engines]
zero_start:  abc pdr
reset_start: abc pdr
row_used:    smtbmc yices
forwarded:   smtbmc yices
no_forward:  smtbmc yices

[script]
zero_start:  read_slang --top context_bank_read_proof context_bank.sv sram_256x128.sv fakeram_256x128.sv context_bank_read_proof.sv
reset_start: read_slang --top context_bank_read_proof -D RESET_START context_bank.sv sram_256x128.sv fakeram_256x128.sv context_bank_read_proof.sv
row_used:    read_slang --top context_bank_read_proof -D MUST_FAIL_ROW_USED context_bank.sv sram_256x128.sv fakeram_256x128.sv context_bank_read_proof.sv
forwarded:   read_slang --top context_bank_read_proof -D MUST_FAIL_FORWARDED context_bank.sv sram_256x128.sv fakeram_256x128.sv context_bank_read_proof.sv
no_forward:  read_slang --top context_bank_read_proof context_bank.sv sram_256x128.sv fakeram_256x128.sv context_bank_read_proof.sv
prep -top context_bank_read_proof
# Forwarding off, so the proof must fail
no_forward:  connect -unset dut.select_forward
no_forward:  connect -set dut.select_forward 1'b0
setundef -undriven -anyseq
zero_start:  setundef -zero -init
row_used:    setundef -zero -init
forwarded:   setundef -zero -init
no_forward:  setundef -zero -init

[files]
# Paths from the repository root, where make runs sby
rtl/context_bank.sv
rtl/sram_256x128.sv
tests/cases/proof/fakeram_256x128.sv
tests/cases/proof/context_bank_read_proof.sv

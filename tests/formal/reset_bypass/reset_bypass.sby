[tasks]
equivalent zero
equivalent_shared zero shared
stuck_high high
stuck_high_shared high shared

[options]
mode prove
depth 12
timeout 300
# The flops' clear must act for as long as the pin is low, as it does in silicon, and not only at
# the pin's falling edge as an event simulator has it. clk2fflogic gives that and lets the pin move
# between clock edges.
multiclock on

[engines]
smtbmc yices

[script]
read_verilog -sv cells.v
read_verilog -sv hlb_reset_sync.sv
proc

# MUTANT
expose hlb_reset_sync/stage1 hlb_reset_sync/stage2
copy hlb_reset_sync hlb_reset_sync_mutant
cd hlb_reset_sync_mutant
connect -assert -port u_select_inv A test_mode
zero: connect -port u_select_inv A 1'b0
high: connect -port u_select_inv A 1'b1
cd

# MITER
read_verilog -sv -formal miter.sv
# The shared tasks drop the mutant's flops and feed its mux from the original's, so both copies
# start from one arbitrary state and the check runs from the first step.
shared: chparam -set FROM_POWER_UP 1 reset_bypass_miter
hierarchy -check -top reset_bypass_miter
prep -top reset_bypass_miter
flatten
shared: select -assert-count 2 w:u_mutant.stage* %ci1 t:$adff %i
shared: delete w:u_mutant.stage* %ci1 t:$adff %i
shared: connect -nomap -set u_mutant.stage1 u_original.stage1
shared: connect -nomap -set u_mutant.stage2 u_original.stage2
select -assert-none t:INVx1_ASAP7_75t_R t:AO22x1_ASAP7_75t_R

[files]
cells.v
miter.sv
../../../rtl/hlb_reset_sync.sv

# ============================================================================
# wb_buffer_half.ys : one side of the writeback buffer miter
# ============================================================================

read_slang rtl/pcc_pkg.sv rtl/line_sram.sv rtl/wb_buffer.sv macro_cut.sv wb_buffer_view.sv --top wb_buffer
hierarchy -top wb_buffer
proc
flatten
opt_clean
memory_map
opt -fast
dffunmap

# Macro arrays out, unknown read words free
expose -evert t:array_*
delete t:idle_*
setundef -undriven -anyseq

# State after two reset cycles
sim -clock clk -resetn rst_n -rstlen 2 -n 2 -w wb_buffer
write_rtlil reset.il
exec -- python3 uninit_regs.py reset.il uninit.txt

# The line register's evict bits and the macros' read flags stay registers.
# Every other register that the reset leaves unknown becomes a shared input
# with its next value compared, and the rest are compared in every cycle.
select -set held w:lf_evict w:*.u_ram.read_done %u
select -read uninit.txt
select -set cut % @held %d
select -clear
expose -evert-dff @cut %ci1 c:* %i
expose -dff w:* @held %d
expose w:u_slot_view.view

rename wb_buffer half
hierarchy -top half
write_rtlil half.il

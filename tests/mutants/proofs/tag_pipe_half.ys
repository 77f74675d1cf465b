# ============================================================================
# tag_pipe_half.ys : one side of the tag pipeline miter
# ============================================================================

read_slang rtl/pcc_pkg.sv rtl/tag_sram.sv rtl/tag_pipe.sv macro_cut.sv tag_pipe_view.sv --top tag_pipe
hierarchy -top tag_pipe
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
sim -clock clk -resetn rst_n -rstlen 2 -n 2 -w tag_pipe
write_rtlil reset.il
exec -- python3 uninit_regs.py reset.il uninit.txt

# The T2 read results, the way 3 read word and the macros' read flags stay
# registers. Every other register that the reset leaves unknown becomes a
# shared input with its next value compared, and the rest are compared in
# every cycle.
select -set held w:t2_entry w:t2_single w:t2_double w:t2_poison w:t2_tag_eq w:*.u_ram.read_done w:u_tag_way3.u_ram.read_word %u %u %u %u %u %u
select -read uninit.txt
select -set cut % @held %d
select -clear
expose -evert-dff @cut %ci1 c:* %i
expose -dff w:* @held %d

# Results compared only with their valid
expose w:u_way3_view.view_*
delete -port w:lookup_match w:lookup_poison w:lookup_done_dirty w:lookup_done_tag
delete -port w:hq_addr w:log_way w:out_wait w:out_ready w:out_reason
delete -port w:fill_start_way w:fill_start_victim_valid w:fill_start_victim_tag w:fill_start_victim_dirty

rename tag_pipe half
hierarchy -top half
write_rtlil half.il

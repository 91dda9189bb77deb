# settings of the derivative with 128-word image memories, pfe_m128, read after flow/settings.tcl:
# only what differs from pfe

# memories: each image bank is two 128-word halves in a stack, both turned alike
# A half's outermost read pin lies 0.048 um from its edge, under the M4 spacing of 0.072 um to an
# abutting half's obstruction, which left 12 violations at the stacks' seams. The halves stand their
# two halos apart, the least gap on both the row and the M4 track grid, and no row is left in it.
set bank_macro fakeram7_128x64
set bank_halves 2
set stack_gap 2.16
set sram_macros {fakeram7_128x64 fakeram7_64x256}
set sdc_prefix pfe_m128

# macros: a pair's channel takes both stacks' pin escapes beside each other
set bank_channel 12.96

# grade: the derivative closes against 1.1 GHz only
set flow_grade 1g1

# final loop report: the bank read path, from each half's clock pin through the read select to the
# depth test's capture register and to the gather registers
set bank_read_clock {u_bank_array.g_bank*.u_bank.u_low/clk u_bank_array.g_bank*.u_bank.u_high/clk}
set bank_read_compare {u_binning.compare_word*}
set bank_read_gather {u_gather.*}

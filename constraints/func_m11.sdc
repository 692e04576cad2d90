# ------------------------------------------------------------------
# func_m11.sdc   functional mode of the eleven-macro derivative
# ------------------------------------------------------------------

# The derivative keeps the low-power derivative's clocks, budgets and
# exceptions. The shared register files add no exception, because each
# port's enable, owner and address come from registers one cycle ahead
# of the macro edge that uses them.
set constraints [file dirname [info script]]

# memory set, with the 128x64 register file in place of the 64x64 one
set memory_macro_cells {*/fakeram7_128x64 */fakeram_256x64 */fakeram_256x128
                        */fakeram7_64x28 */fakeregfile_128x64}

source $constraints/func_lp.sdc

# ------------------------------------------------------------------
# shift_m11.sdc   scan shift mode of the eleven-macro derivative
# ------------------------------------------------------------------

# The base's shift mode, as in the low-power derivative. scan_mode is
# high, so both clock gates of each shared register file are open.
set constraints [file dirname [info script]]

set memory_macro_cells {*/fakeram7_128x64 */fakeram_256x64 */fakeram_256x128
                        */fakeram7_64x28 */fakeregfile_128x64}

source $constraints/shift.sdc

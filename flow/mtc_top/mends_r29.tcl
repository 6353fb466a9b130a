# Listed mends of r29's layout (the tree of commit 89077aa with the clock trims): ends that
# sign-off read below 0 while the ECO's own timing had them met. The make include hands this list
# to the ECO stage (LISTED_MENDS), which stops if a name is not there as written.

# r29's first sign-off of the top (commit c256d72): setup at func SS -0.77 ps from column 3, bank
# 3's SRAM output rd_out[66] to u_rdout.g_col[3].word[66], where a BUFx2 drives 28.5 fF in 153 ps,
# and -0.04 ps from u_rdout.spare_pending to column 3, bank 0's write_late, launched by an LVT
# flop.

# instance, cell it must be, cell it becomes
set listed_resizes {
    load_slew27199                  BUFx2_ASAP7_75t_L   BUFx4f_ASAP7_75t_L
    {u_rdout.spare_pending$_DFF_P_} SDFHx1_ASAP7_75t_L  SDFHx1_ASAP7_75t_SL
}

# pins that get one delay cell in front of them
set listed_hold_pins {}

# Listed mends of r24's layout: ends that sign-off read below 0 while the ECO's own timing had
# them met. The flow does not run them: they belong to the netlist of commit c36ce5e, whose ECO
# stage sourced them. The ECO stage takes such a list from LISTED_MENDS.

# Sign-off's extraction gives the long nets of these paths some 20% more capacitance than the
# ECO's (load_slew26516's net: 8.05 against 6.53 fF), so the ECO's margins did not cover them.
# Release attempt r23 (commit eae5e4a): setup at func SS -0.67 ps from u_rdout.ready into
# column 3's staging (ECO's own figure +20.2 ps), and hold at FF -0.45 ps on a scan hop between
# two leaves of cap_clk (ECO's own figure +15.0 ps).

# instance, cell it must be, cell it becomes: the last two gates of the stage_addr path
set listed_resizes {
    _44179_ AND2x2_ASAP7_75t_SL  AND2x4_ASAP7_75t_SL
    _44194_ AO332x1_ASAP7_75t_SL AO332x2_ASAP7_75t_SL
}

# pins that get one delay cell in front of them
set listed_hold_pins {
    {g_ingress[1].u_ingress.in_ts[8]$_DFF_P_/SI}
}

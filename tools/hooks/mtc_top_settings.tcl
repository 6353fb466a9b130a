# laypnr settings of the top's routing and ECO stages, sourced by flow/mtc_top/route.tcl and
# flow/mtc_top/eco.tcl after the design is read (PNR_SETTINGS_TCL)

# laypnr's repairs also buffer nets that switching neighbours may disturb (RSZ-9976), a cure
# that no limit of sign-off asks for. In r17's route stage it found 6,389 such pins over the
# partitions and SRAMs, and repair_design spent 805 s on them before taking the whole repair
# back for want of room (RSZ-9988). With the cures off, repair_design mends only the slew,
# capacitance and length limits that sign-off checks.
set_signoff_parts -noise_cures 0

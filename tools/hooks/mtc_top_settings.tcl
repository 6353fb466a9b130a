# laypnr settings of the top's ECO stage, sourced by flow/mtc_top/eco.tcl after the design is
# read (PNR_SETTINGS_TCL)

# laypnr's repairs also buffer nets that switching neighbours may disturb (RSZ-9976), a cure
# that no limit of sign-off asks for, and the ECO's rounds would add those buffers to a routed
# layout. The route stage keeps the tool's default (see flow/mtc_top/route.tcl): there, with
# the cures on, the setup repair on the global routes resized cells and put in almost no
# buffers, and the layout routed with the fewest crowded tracks of three trials.
set_signoff_parts -noise_cures 0

# Layout settings of the 1.2 GHz grade of cep_top, cep_top_1200
# They follow flow/settings.tcl and replace what they name, so that the grade's tree, placement and ECO
# leave the 1.06 GHz build as it is. The outline, pins, banks, grid and spares stay the shared ones.

# Speed grade: the constraints are constraints/cep_top_1200_func.sdc and _shift.sdc.
set grade_name cep_top_1200

# Post-route ECO
# Setup under 20 ps on the extracted wires is repaired, and leakage recovery keeps every end at that
# margin or at the routed layout's worst slack. The margin covers the record's window of 2% of the
# grade's period (16.7 ps), within which a later run must stay, and a few picoseconds by which the
# flow's extraction may read below the sign-off's (0.2 ps in the 1.06 GHz engine's record run). No faster
# grade starts from this one, so the 1.06 GHz engine's allowance for one is left out.
set eco_setup_margin 20

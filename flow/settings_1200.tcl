# Layout settings of the 1.2 GHz grade of cep_top, cep_top_1200
# They follow flow/settings.tcl and replace what they name, so that the grade's tree, placement and ECO
# leave the 1.06 GHz build as it is. The outline, pins, banks, grid and spares stay the shared ones.

# Speed grade: the constraints are constraints/cep_top_1200_func.sdc and _shift.sdc.
set grade_name cep_top_1200

1s/.*/# dpi timing constraints, second revision (generated from constraints\/dpi.sdc by eco\/dpi_eco.sed)/
s/^set intake_budget \[dpi_setting INTAKE_BUDGET_NS 3\.2\]$/set intake_budget [dpi_setting INTAKE_BUDGET_NS 4.0]/
s/^set verdict_budget \[dpi_setting VERDICT_BUDGET_NS 3\.6\]$/set verdict_budget [dpi_setting VERDICT_BUDGET_NS 4.4]/

# constraints of the fast grade of sgm_engine: those of releases 1.0 and 1.1, read from sgm_engine.sdc, with clk at
# 673.4 ps in func (1.485 GHz, ten times the 148.5 MHz pixel clock); hclk, the shift mode, every port budget,
# uncertainty, derate and crossing bound are the same, the bounds taking the new clk period as they are written
# every tool reads these from the project's root
set ::grade_clk_period 673.4
source constraints/sgm_engine.sdc

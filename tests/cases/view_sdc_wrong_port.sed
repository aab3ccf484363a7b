# The functional view with crd_hold misspelt in its setup budget, which the view SDC check must refuse
/^set_input_delay -clock tx_clk -max/ s/crd_hold/crd_held/

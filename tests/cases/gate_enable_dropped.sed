s/\.GATE(refused)/.GATE(1'b0)/

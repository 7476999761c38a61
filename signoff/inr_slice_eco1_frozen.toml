[frozen]
start = "build/flow/eco2/eco2.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["eco1_*"]
reason = "test"

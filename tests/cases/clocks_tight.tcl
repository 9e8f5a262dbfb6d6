# Clock report case: every target tightened past what any built tree meets,
# so that each of its checks is seen to fail
set tight(insertion_ps) 1.0
set tight(skew_ps) 0.1
set tight(port_window_ps) 0.01
set tight(gate_slack_ps) 5000.0

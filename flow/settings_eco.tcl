# ECO MARGINS
# Derived in the plan from run11's flow-to-sign-off differences on the same extraction. They sit apart
# from the back-end settings, so that a change reruns only the ECO and later stages.
array set eco_margin {setup 0.02 hold 0.025}

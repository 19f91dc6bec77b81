# Known errors of the hand-off timing models against the block's timing in OpenSTA
# The router's model reads the setup of out_ready 3 to 4 ps lower than the block at each corner, lower than the
# router's own timing of the block too. The path reaches two pins of one AO331x1, the one gate on which the
# router and OpenSTA differ (4.8 ps at SS). The SoC adds the bound to the model's setup of out_ready.
# From release 2.1 the model reads the hold slack of axi_rresp[0] 2.2 ps higher than the block at SS (1.9 ps at
# TT, 1.0 ps at FF). The port drives 100 um of wire into a spare buffer with no port buffer between, the one input
# so built. The SoC adds the bound to the model's hold requirement of axi_rresp[0] at SS.
corner,port,figure,bound_ps,reason
SS,out_ready,setup slack,4.5,router model of a net on two pins of one gate
TT,out_ready,setup slack,4.0,router model of a net on two pins of one gate
FF,out_ready,setup slack,3.0,router model of a net on two pins of one gate
SS,axi_rresp[0],hold slack,2.5,router model of an input that drives 100 um of wire with no port buffer

PNR = laypnr -no_splash -threads $(FLOW_THREADS) -exit
CTS_EXTRA_ARGS = -max_skew $(CTS_MAX_SKEW)

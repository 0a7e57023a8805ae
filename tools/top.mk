# Top-level tool commands

TOP_PNR_RUN = PNR_HOOKS=tools/top_hooks.tcl $(PNR_TOOL) -threads $(TOP_THREADS) -no_splash -exit

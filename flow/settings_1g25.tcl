# Layout settings of the 1.25 GHz grade, read after the flow's own

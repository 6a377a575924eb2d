# layout settings of the 1.2 GHz grade that name the layout tool's own options, read by the grade's flow
# configurations

# A balanced tree keeps the registers on port paths at the mean arrival that the port budgets count
# from. Skew spent on data paths had put the descriptor head registers 50 ps early and the status
# registers 70 ps early against desc_ready, 26 ps short at global route, against 13 ps balanced.
export CTS_ARGS = -max_skew 40 -useful_skew 0

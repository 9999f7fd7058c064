# ---------------------------------------------------------------------------
# wiring.txt    Files whose change only joins proved units
# ---------------------------------------------------------------------------

# file              signal
rtl/kuban_isp.sv    cfg_polarity

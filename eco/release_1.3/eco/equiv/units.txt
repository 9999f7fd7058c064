# ---------------------------------------------------------------------------
# units.txt    Patched units proved against the frozen release
# ---------------------------------------------------------------------------

# Columns as in formal/release_units.txt

# unit             time-out (s)   SRAM   clock
polarity_regs      900            cut    gated
polarity_tonemap   900            cut    gated

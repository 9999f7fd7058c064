# Release 1.3 polarity ECO

These files are the display polarity ECO of release 1.3, kept as they stood
at its release commit 2559bf4 (release run R6 on commit b47ed8a), with the
paths they had there below this folder: `eco/` holds the RTL and test
patches, the equivalence setup and the ECO stage's makefile, `flow/` the
stage scripts, `scripts/` the size check, `signoff/` the ECO's sign-off
configuration and `tests/` the size check's failing case.

They run only from a checkout of commit 2559bf4, where the top-level
Makefile includes `eco/polarity.mk` and `make signoff` builds release 1.2.2
and applies the ECO to its routed database. The mainline builds the
polarity from its RTL since release 2.0, so neither make nor CI reads this
folder.

# ============================================================================
# vba_clock.sdc : the functional clock of both levels
# ============================================================================
# The one place that gives the functional period. Both levels' functional
# constraints source this file, so every flow stage, hook, view and sign-off
# mode that reads them follows it; scripts/check_period.py holds the design
# descriptions and the sign-off goals to it. Release 1.4 is the 1.50 GHz
# speed grade; release 1.3 was 740.7 ps (1.35 GHz). Times are in ps.
set period              666.7
set setup_uncertainty   22
set hold_uncertainty    8

# Scan ports keep the budget that release 1.3 gave them at 740.7 ps, 30% of
# that period, whatever the functional period.
set scan_budget         222.3

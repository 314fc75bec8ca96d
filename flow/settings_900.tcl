# 900 MHZ GRADE
# The grade keeps every setting of the product. Release 1.2's netlist, placed with
# them and timed at 1.111 ns, missed setup at placement only, at five multiplier
# endpoints by 9.4 ps at most, and met it after the clock tree with 13.6 ps left on
# the hresetn bound, which the core period does not move (run 16). The one change is
# synthesis at the grade's own period, which its constraints give, and with it the
# grade met every target at sign-off (run 17). The timing repair put SLVT on 5.1% of
# the cells, so no threshold voltage is forced, and placement overflowed nowhere, so
# no density is changed.

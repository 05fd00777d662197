# RELEASE 1.2 SWAP SETTINGS
# The guard band is 5% of the 1.25 ns period at SS. The hold floor keeps every path that a swap
# touches above twice the worst hold slack of release 1.1 (+4.8 ps at FF), or at its own start
# slack where that was lower. The slew ceiling lies 20 ps under the kit's 320 ps limit, since
# sign-off reads slews of its own.
VT_FLAVORS       = LVT SLVT RVT
VT_GUARD_PS      = 62.5
VT_HOLD_FLOOR_PS = 10
VT_SLEW_LIMIT_PS = 300

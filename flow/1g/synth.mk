# SYNTHESIS
# Every enable group gets a clock gate, however few bits it has. Synthesis still keeps the
# multiplexer of an enable that is late or untimed. RVT joins LVT and SLVT, and its lower leakage
# price puts it on every path with room (run 1g-04).
SYNTH_ENV      = CLOCK_GATING_MIN_BITS=1 SYNTH_FLAVORS='LVT SLVT RVT'
SYNTH_SETTINGS = flow/1g/synth.mk

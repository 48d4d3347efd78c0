# ============================================================================
# objects.mk  Compiler settings of the lockstep simulation objects
# ============================================================================
# Read after the simulator's own makefile. LOCKSTEP_SLOW_OBJECT names the
# object of the testbench's main process, one coroutine of some 80,000
# lines that takes minutes to optimize and runs only between clock edges,
# so it is compiled without optimization and without the precompiled
# header, whose flags must match.
OPT_FAST := -O2
OPT_SLOW := -O1

ifneq ($(LOCKSTEP_SLOW_OBJECT),)
$(LOCKSTEP_SLOW_OBJECT): OPT_FAST := -O0
$(LOCKSTEP_SLOW_OBJECT): VK_PCH_I_FAST :=
endif

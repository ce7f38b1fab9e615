# simulator calls of the project's own checks, included by tests/checks.mk

# $(call simulate_top,TOP,FILE LIST): compiles and runs at once, in four states from X,
# and exits non-zero on $error, $fatal or a failed assertion
simulate_top = $(SIMULATE) --threads $(THREADS) --timescale 1ns/1ps --top $(1) -f $(2)

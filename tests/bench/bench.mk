BENCH_BUILD ?= build/bench
export BENCH_BUILD

.PHONY: test-bench-rules

# The bench takes the queued estimates of the backpressure run as offered
# earlier, first with the earliest at exactly the fixed latency and then one
# cycle under it. Only the second may fail, and on the queued-estimate rule.
test-bench-rules:
	$(PYTHON) tests/bench/queued_rule.py

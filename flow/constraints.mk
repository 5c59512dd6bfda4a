.PHONY: check-constraints

# every clock, case, exception, latency and port budget of the four
# constraints files against the tables of the constraints reference
check-constraints:
	python3 scripts/check_constraints.py

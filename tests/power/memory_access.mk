# Memory accesses of the power workload, by memory and reason, with the kit's clock-pin charge for them
memory-access:
	@echo "== memory accesses at the workload"
	python3 tests/power/memory_access.py --build build/memory_access

# A workload log with one bank access that matches no request, which the count must reject
memory-access-bad: memory-access
	@echo "== memory accesses from a log with an unmatched bank access"
	sed 's/^\(access memory u_inv_bank2 .*\)unmatched 0/\1unmatched 1/' build/memory_access/workload.log \
	    > build/memory_access/unmatched.log
	@$(call expect-miss,python3 tests/power/memory_access.py --log build/memory_access/unmatched.log,memory-access-bad,matches no single request)

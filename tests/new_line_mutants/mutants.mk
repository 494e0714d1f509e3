# Mutants of the start-error interrupt lines

NEW_LINE_MUTANTS_JOBS ?= 3
NEW_LINE_MUTANTS_ARGS ?=

.PHONY: new_line_mutants new_line_mutants_fault_test

new_line_mutants:
	$(PYTHON) tests/new_line_mutants/run_mutants.py --jobs $(NEW_LINE_MUTANTS_JOBS) $(NEW_LINE_MUTANTS_ARGS)

# Run a comment-only change, which must survive and fail the check with exit 1
# (exit 2 would mean that the check could not run at all).
new_line_mutants_fault_test:
	@status=0; $(PYTHON) tests/new_line_mutants/run_mutants.py --jobs 1 --extra-noop --only comment_reworded \
	  || status=$$?; \
	grep -Eq '^comment_reworded +survived' build/new_line_mutants/summary.txt \
	  && test $$status -eq 1 \
	  || { echo "FAIL: the comment-only change was not reported as a survivor (exit $$status)"; exit 1; }; \
	echo "new-line mutant check fails on a comment-only change, as it must"

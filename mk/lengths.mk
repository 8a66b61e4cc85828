# benches at other leakage FIR lengths
BENCH_LENGTHS := bench-taps12 bench-taps16 bench-taps32
LENGTH_CASE_FOLDERS := tests/cases_taps16 tests/cases_taps32

# a design takes at most twelve runs, so 16 and 32 taps run in two designs each
LENGTH_DESIGNS := taps12 taps16 taps16-2 taps32 taps32-2

.PHONY: cases-lengths cases-lengths-check bench-lengths $(LENGTH_DESIGNS:%=bench-%)

cases-lengths:
	$(PYTHON) tests/gen_cases.py --taps 16
	$(PYTHON) tests/gen_cases.py --taps 32

# a case file that the generator writes and git does not hold fails as well
cases-lengths-check: cases-lengths
	git diff --exit-code --stat -- $(LENGTH_CASE_FOLDERS)
	@untracked=$$(git ls-files --others --exclude-standard -- $(LENGTH_CASE_FOLDERS)) ; \
	  [ -z "$$untracked" ] || { echo "case files not in git:" $$untracked ; exit 1 ; }

bench-lengths: $(BENCH_LENGTHS)

bench-taps16: bench-taps16-2
bench-taps32: bench-taps32-2

# With --only the verdict is SIGNOFF PARTIAL, so the report must show design and bench passed.
$(LENGTH_DESIGNS:%=bench-%): bench-%:
	$(PYTHON) scripts/design_lengths.py $(firstword $(subst -, ,$(subst taps,,$*)))
	signoff run $(SIGNOFF_CONFIG) -D design=build/lengths/$*/design.json --only design,bench \
	  --out build/lengths/$*/signoff
	@$(PYTHON) -c 'import json, sys; checks = json.load(open(sys.argv[1]))["checks"]; \
	  failed = [name for name in ("design", "bench") if checks.get(name, {}).get("status") != "pass"]; \
	  sys.exit(sys.argv[1] + ": not passed: " + " ".join(failed) if failed else 0)' \
	  build/lengths/$*/signoff/report.json

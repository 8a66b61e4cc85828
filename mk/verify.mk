PYTHON ?= python3
SIGNOFF_CONFIG := signoff/sic.toml

.PHONY: tools model-test cases cases-check function coverage early signoff-run

# The model's tests need pytest, which a new machine may lack, so it is installed
# from PyPI here; the EDA tools must already be on the path.
TOOLS := signoff yosys openroad sta verilator iverilog klayout

tools:
	@for tool in $(TOOLS) ; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool" ; exit 1 ; } ; \
	done
	@$(PYTHON) -c 'import numpy, pytest' 2> /dev/null || \
	  $(PYTHON) -m pip install --quiet --disable-pip-version-check numpy pytest || \
	  { echo "$(PYTHON) lacks numpy or pytest and pip could not install them" ; exit 1 ; }

model-test: tools
	cd model && $(PYTHON) -m pytest -q tests

cases:
	$(PYTHON) tests/gen_cases.py

cases-check: cases
	git diff --exit-code --stat -- tests/cases
	@untracked=$$(git ls-files --others --exclude-standard -- tests/cases) ; \
	  [ -z "$$untracked" ] || { echo "case files not in git:" $$untracked ; exit 1 ; }

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-function

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out build/signoff-coverage

early: $(BUILD)/4_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/4_place.odb --out build/signoff-early

# whole sign-off run on the hand-off views of $(BUILD); SIGNOFF_ARGS may add --record
signoff-run: $(BUILD)/final.gds
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) $(SIGNOFF_ARGS) --out build/signoff/$(notdir $(BUILD))

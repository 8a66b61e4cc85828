include flow/flow.mk
include mk/verify.mk
include mk/checks.mk

.PHONY: ci

ci: model-test cases-check function flow-ci early check-reset-x

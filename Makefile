# vyborg-crx build

.PHONY: all
all: ci-flow

include flow/flow.mk

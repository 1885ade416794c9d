# The synthesis, router, simulator and equivalence tools must be installed; CI stops without them.

.PHONY: tools-check

tools-check:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool > /dev/null || { echo "tools-check: $$tool is not installed"; exit 1; }; \
	done

.PHONY: ci

ci:
	@echo "ci: not assembled yet"

# releases 1.0 and 1.1, rebuilt and judged by their own make signoff
# RELEASE_LOCK names a folder of locked limits. It is copied beside the worktree, because sign-off looks for the lock
# beside the project, and only the limits files that the release's commit holds are copied, so that a configuration
# added later, such as marabou_lse_eco2, is not looked for in the older release.
RELEASE_1_COMMIT := 94101dc228f0ae1257bddfb2eb063a242721e5c5
RELEASE_DIR := $(BUILD)/releases
RELEASE_1_TREE := $(RELEASE_DIR)/release-1
RELEASE_LOCK ?=

.PHONY: release-1

release-1:
	git cat-file -e $(RELEASE_1_COMMIT)^{commit}
	rm -rf $(RELEASE_1_TREE) $(RELEASE_DIR)/shared
	git worktree prune
	mkdir -p $(RELEASE_DIR)
	git worktree add --detach $(RELEASE_1_TREE) $(RELEASE_1_COMMIT)
	$(if $(RELEASE_LOCK),mkdir -p $(RELEASE_DIR)/shared/lock/signoff && \
		for limits in $$(git ls-tree --name-only $(RELEASE_1_COMMIT) signoff/ | grep '\.limits\.toml$$'); do \
			test ! -f $(RELEASE_LOCK)/$$limits || cp $(RELEASE_LOCK)/$$limits $(RELEASE_DIR)/shared/lock/signoff/; \
		done; ls $(RELEASE_DIR)/shared/lock/signoff)
	cd $(RELEASE_1_TREE) && $(MAKE) signoff THREADS=$(THREADS) > ../release-1.log 2>&1; \
	status=$$?; grep -E '^(SIGNOFF|LOCK) ' ../release-1.log; exit $$status

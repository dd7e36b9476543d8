# Earlier releases, each rebuilt and judged by its own commit's make signoff in a git worktree. Sign-off looks for the
# locked limits beside the project, so the limits files that the commit itself holds, which are the ones locked when
# it was judged, are written into a lock folder beside the worktree.
RELEASE_1_COMMIT := 94101dc228f0ae1257bddfb2eb063a242721e5c5
RELEASE_2_COMMIT := 4f3308f00efbf02883e9f156a8f8967ffa834082
RELEASE_3_COMMIT := 658aafe02e0661a00aac66d6fcf63c4ca6d133a1
RELEASE_3_1_COMMIT := a969a9e45cc71bfae969234c8c1a055a2e51fad3
RELEASE_3_2_COMMIT := e28724982b4ea8adf3578a0a1ebdf0fb4d6a8ac8
RELEASE_DIR := $(BUILD)/releases

# $(1) name, $(2) commit
define release_run
	git cat-file -e $(2)^{commit}
	rm -rf $(RELEASE_DIR)/$(1)
	git worktree prune
	mkdir -p $(RELEASE_DIR)/$(1)/shared/lock/signoff
	git worktree add --detach $(RELEASE_DIR)/$(1)/marabou-lse $(2)
	for limits in $$(git ls-tree --name-only $(2) signoff/ | grep '\.limits\.toml$$'); do \
		git show $(2):$$limits > $(RELEASE_DIR)/$(1)/shared/lock/$$limits; \
	done
	ls $(RELEASE_DIR)/$(1)/shared/lock/signoff
	cd $(RELEASE_DIR)/$(1)/marabou-lse && $(MAKE) signoff THREADS=$(THREADS) > ../signoff.log 2>&1; \
	status=$$?; grep -E '^(SIGNOFF|LOCK) ' ../signoff.log; \
	for def in final/marabou_lse.def $$(cd build && ls eco*/final/marabou_lse.def 2>/dev/null); do \
		sha256sum build/$$def; \
	done; exit $$status
endef

.PHONY: release-1 release-2 release-3 release-3-1 release-3-2

# releases 1.0 and 1.1, the second an ECO on the first
release-1:
	$(call release_run,release-1,$(RELEASE_1_COMMIT))

# revision 2.0 and release 2.1, the second an ECO on the first
release-2:
	$(call release_run,release-2,$(RELEASE_2_COMMIT))


# revision 3.0, the 140 MHz grade
release-3:
	$(call release_run,release-3,$(RELEASE_3_COMMIT))

# revision 3.1, the power recovery of revision 3.0
release-3-1:
	$(call release_run,release-3-1,$(RELEASE_3_1_COMMIT))

# revision 3.2, the core reset taken at clock edges
release-3-2:
	$(call release_run,release-3-2,$(RELEASE_3_2_COMMIT))

# ============================================================================
# released_files.mk  Three-lane release files against their checksums
# ============================================================================
RELEASED_FILES ?= signoff/released_files.sha256

.PHONY: check-released-files
check-released-files:
	python3 scripts/released_files.py --list $(RELEASED_FILES)

# Sources are judged by content, not date: each gets a checksum stamp under build/, rewritten only when
# the checksum changes, so a fresh checkout reuses the stages whose files it has not changed.
# The stamp rule's prerequisite starts with a dot, so that it never becomes the default goal. Two builds can
# check one stamp at once, so each writes its own temporary file and renames it.
STAMPS := $(FLOW_ROOT)/build/stamps
content = $(patsubst $(FLOW_ROOT)/%,$(STAMPS)/%.md5,$(abspath $(1)))

$(STAMPS)/%.md5: .content-check
	@mkdir -p $(dir $@)
	@md5sum < $(FLOW_ROOT)/$* > $@.$$$$.new && if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

.PHONY: .content-check
.content-check:

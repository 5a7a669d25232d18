# Content stamps: a stage depends on build/stamps/NAME.sum, which is rewritten
# only when the checksum of its input files changes, so a stage is redone when
# its inputs' content changes and not when their dates do.
STAMP_DIR := build/stamps

define content_stamp
$(shell mkdir -p $(STAMP_DIR); \
  sum=$$(cat $(2) 2>/dev/null | md5sum | cut -d' ' -f1)-$(words $(2)); \
  [ "$$(cat $(STAMP_DIR)/$(1).sum 2>/dev/null)" = "$$sum" ] || echo "$$sum" > $(STAMP_DIR)/$(1).sum; \
  echo $(STAMP_DIR)/$(1).sum)
endef

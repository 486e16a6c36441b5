# RELEASE 1.1 SOURCES
# Release 1.0's RTL and bench stay as released. Release 1.1 is a copy of both
# with these patches applied in order.
R11 := $(BUILD)/release_1_1
R11_SRC := $(R11)/src
R11_PATCHES := $(ROOT)/eco/release_1_1/saturating_counters.patch

.PHONY: source-1-1
source-1-1: $(R11_SRC)/applied.txt

$(R11_SRC)/applied.txt: $(R11_PATCHES) $(wildcard $(ROOT)/rtl/*) $(wildcard $(ROOT)/tb/*)
	rm -rf $(R11_SRC)
	mkdir -p $(R11_SRC)
	cp -r $(ROOT)/rtl $(ROOT)/tb $(R11_SRC)/
	for patch in $(R11_PATCHES); do \
	  patch -s -p1 -d $(R11_SRC) < $$patch || { echo "FAIL $$patch does not apply"; exit 1; }; \
	done
	sha1sum $(R11_PATCHES) > $@

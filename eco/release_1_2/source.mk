# RELEASE 1.2 SOURCES
# Release 1.1's copy with these patches applied after 1.1's: byte and
# halfword reads of the registers.
R12 := $(BUILD)/release_1_2
R12_SRC := $(R12)/src
R12_PATCHES := $(R11_PATCHES) $(ROOT)/eco/release_1_2/narrow_reads.patch

.PHONY: source-1-2 r12-stale
source-1-2: $(R12_SRC)/applied.txt

# Made again whenever a patch's text differs from the one applied, as for 1.1
R12_DIGEST = cd $(ROOT) && sha1sum $(patsubst $(ROOT)/%,%,$(R12_PATCHES))
R12_STALE := $(shell [ "$$($(R12_DIGEST) 2>&1)" = "$$(cat $(R12_SRC)/applied.txt 2>/dev/null)" ] || echo stale)

r12-stale:

$(R12_SRC)/applied.txt: $(R12_PATCHES) $(wildcard $(ROOT)/rtl/*) $(wildcard $(ROOT)/tb/*) $(if $(R12_STALE),r12-stale)
	rm -rf $(R12_SRC)
	mkdir -p $(R12_SRC)
	cp -r $(ROOT)/rtl $(ROOT)/tb $(R12_SRC)/
	for patch in $(R12_PATCHES); do \
	  patch -s -p1 -d $(R12_SRC) < $$patch || { echo "FAIL $$patch does not apply"; exit 1; }; \
	done
	$(R12_DIGEST) > $@

# Release 1.2: the elastic buffer's flush handshake, fixed in the RTL and carried into release 1.1's
# routed layout by an ECO. The RTL change stands as patches in eco/, applied to a copy of rtl/, so
# that rtl/ stays the frozen RTL that builds release 1.1's layout.

ECO_PATCHES = $(sort $(wildcard eco/*.patch))
# relative, because the sign-off's design file and the benches name these files
ECO_RTL = build/eco/rtl
ECO_RTL_FILES = $(addprefix $(ECO_RTL)/,$(notdir $(RTL_FILES)))

.PHONY: eco-rtl

$(ECO_RTL)/patched: $(RTL_FILES) $(ECO_PATCHES)
	rm -rf $(ECO_RTL) && mkdir -p $(ECO_RTL)
	cp $(RTL_FILES) $(ECO_RTL)/
	for patch in $(ECO_PATCHES); do patch --no-backup-if-mismatch -s -d $(ECO_RTL) -p2 < $$patch; done
	touch $@
$(ECO_RTL_FILES): $(ECO_RTL)/patched
eco-rtl: $(ECO_RTL)/patched


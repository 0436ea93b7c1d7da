.PHONY: pictures

PICTURE_ENV = TECH_LEF=$(TECH_LEF) SC_LEFS="$(SC_LEFS)" QT_QPA_PLATFORM=offscreen

# layout pictures of each level's latest routed database, for the README
pictures: doc/images/rid_slice.png doc/images/bochnia_rid.png

doc/images/rid_slice.png: FORCE
	@test -f build/rid_slice/final.def || { echo "$@: build/rid_slice/final.def is missing"; exit 1; }
	$(PICTURE_ENV) MACRO_LEFS="$(SRAM_LEFS)" PICTURE_DEF=build/rid_slice/final.def PICTURE=$@ \
		openroad -exit -no_splash flow/common/picture.tcl > build/rid_slice/picture.log 2>&1

doc/images/bochnia_rid.png: FORCE
	@def=$$(ls -t build/bochnia_rid/final.def build/bochnia_rid/route.def build/bochnia_rid/place.def 2>/dev/null | head -n 1); \
	test -n "$$def" || { echo "$@: no top layout"; exit 1; }; \
	$(PICTURE_ENV) MACRO_LEFS="$(SRAM_LEFS) build/rid_slice/abstract/rid_slice.lef" PICTURE_DEF=$$def PICTURE=$@ \
		openroad -exit -no_splash flow/common/picture.tcl > build/bochnia_rid/picture.log 2>&1

# Memory masters of each part
# Release 3.1 keeps both FFT stage-0 delays in the 128x64 two-port, so it has no 64x64. The layout
# scripts and the checks read the list from here.
MACRO_NAMES = fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64
ifeq ($(GRADE),sixmacro)
MACRO_NAMES = fakeram_256x128 fakeram_256x64 fakeregfile_128x64
endif
export MACRO_NAMES

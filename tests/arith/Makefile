ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD_DIR ?= $(ROOT)/build/arith_tests
CASES := $(ROOT)/tests/cases/arith
HERE := $(ROOT)/tests/arith
VERILATOR ?= verilator
THREADS ?= 4

COMMON := $(ROOT)/rtl/common
TOP := $(ROOT)/rtl/top
ADD_RTL := $(COMMON)/ptu_fp32_add.v $(COMMON)/ptu_fp32_lzc.v
MUL_RTL := $(COMMON)/ptu_fp32_mul.v $(COMMON)/ptu_fp32_mul_tree.v
NORM_RTL := $(TOP)/ptu_norm.v $(TOP)/ptu_norm_stats.v $(TOP)/ptu_norm_sequencer.v $(TOP)/ptu_rsqrt_seed.v \
  $(COMMON)/ptu_fp32_square.v $(COMMON)/ptu_fp32_int8.v $(ADD_RTL) $(MUL_RTL)
OUT_RTL := $(HERE)/lint.vlt $(TOP)/ptu_out_arith.v $(TOP)/ptu_out_channel.v $(COMMON)/ptu_fp32_lzc.v $(COMMON)/ptu_fp32_mul_tree.v

VFLAGS := --cc --exe --build -j $(THREADS) -Wall --prefix Vunit -O2 -CFLAGS -O1 -CFLAGS -I$(HERE)

TESTS := fp32_add fp32_mul norm rsqrt out_arith

.PHONY: test $(TESTS)
test: $(TESTS)

$(BUILD_DIR)/fp32_add/Vunit: $(ADD_RTL) $(HERE)/fp32_binary_test.cpp $(HERE)/vectors.h
	mkdir -p $(@D)
	$(VERILATOR) $(VFLAGS) -CFLAGS -DRESULT=sum --top-module ptu_fp32_add --Mdir $(@D) $(ADD_RTL) \
	  $(HERE)/fp32_binary_test.cpp -o Vunit >$(@D).log 2>&1 || (cat $(@D).log; exit 1)

$(BUILD_DIR)/fp32_mul/Vunit: $(MUL_RTL) $(HERE)/fp32_binary_test.cpp $(HERE)/vectors.h
	mkdir -p $(@D)
	$(VERILATOR) $(VFLAGS) -CFLAGS -DRESULT=product --top-module ptu_fp32_mul --Mdir $(@D) $(MUL_RTL) \
	  $(HERE)/fp32_binary_test.cpp -o Vunit >$(@D).log 2>&1 || (cat $(@D).log; exit 1)

fp32_add: $(BUILD_DIR)/fp32_add/Vunit
	timeout 30 $< $(CASES)/fp32_add.hex fp32_add

fp32_mul: $(BUILD_DIR)/fp32_mul/Vunit
	timeout 30 $< $(CASES)/fp32_mul.hex fp32_mul

$(BUILD_DIR)/norm/Vunit: $(NORM_RTL) $(HERE)/norm_test.cpp $(HERE)/vectors.h
	mkdir -p $(@D)
	$(VERILATOR) $(VFLAGS) --public-flat-rw --top-module ptu_norm --Mdir $(@D) $(NORM_RTL) \
	  $(HERE)/norm_test.cpp -o Vunit >$(@D).log 2>&1 || (cat $(@D).log; exit 1)

$(BUILD_DIR)/out_arith/Vunit: $(OUT_RTL) $(HERE)/out_arith_test.cpp $(HERE)/vectors.h
	mkdir -p $(@D)
	$(VERILATOR) $(VFLAGS) --top-module ptu_out_arith --Mdir $(@D) $(OUT_RTL) \
	  $(HERE)/out_arith_test.cpp -o Vunit >$(@D).log 2>&1 || (cat $(@D).log; exit 1)

norm: $(BUILD_DIR)/norm/Vunit
	timeout 30 $< $(CASES)/norm_tokens.hex $(CASES)/norm_config.hex $(CASES)/norm_stages.hex

rsqrt: $(BUILD_DIR)/norm/Vunit
	timeout 30 $< rsqrt $(CASES)/rsqrt.hex

out_arith: $(BUILD_DIR)/out_arith/Vunit
	timeout 30 $< $(CASES)/out_arith.hex

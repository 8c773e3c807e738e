# Majuro-ADT release 1.3 sign-off configuration
include = "signoff/majuro_adt.limits.toml"
design = "build/threshold/design.json"
patience = 4

[vars]
results = "build/flow/results/asap7/majuro_adt/threshold"

[files]
synth = "build/threshold/flow/results/asap7/majuro_adt/base/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# The ECO edits release 1.2's final database and keeps its floorplan, tree
# and placement
[frozen]
start = "build/flow/results/asap7/majuro_adt/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
    "u_config/_06944_", "u_config/_06951_", "u_config/_06953_", "u_config/_07097_",
    "u_config/_07135_", "u_config/_07217_", "u_config/_07341_", "u_config/_10645_",
    "u_config/_11940_", "u_config/_12099_", "u_config/_12100_", "u_config/_12101_",
    "u_config/_12102_", "u_config/_12103_", "u_config/_12104_", "u_config/_12105_",
    "u_config/_12106_", "u_config/_12107_", "u_config/_12108_", "u_config/_12109_",
    "u_config/_12110_", "u_config/_12111_", "u_config/_12112_", "u_config/_12113_",
    "u_config/_12114_", "u_config/_12115_", "u_config/_12135_", "u_config/_12136_",
    "u_config/_12379_", "u_config/_12429_", "u_config/_12430_", "u_config/_12431_",
    "u_config/_12432_", "u_config/_12433_", "u_config/_12434_", "u_config/_12435_",
    "u_config/_12436_", "u_config/_12437_", "u_config/_12438_", "u_config/_12439_",
    "u_config/_12440_", "u_config/_12441_", "u_config/_12442_", "u_config/_12443_",
    "u_config/_12444_", "u_config/_12445_", "u_config/_12512_", "u_config/_12513_",
    "u_config/_12514_", "u_config/_12515_", "u_config/_12516_", "u_config/_12517_",
    "u_config/_12518_", "u_config/_12519_", "u_config/_12520_", "u_config/_12521_",
    "u_config/_12522_", "u_config/_12523_", "u_config/_12524_", "u_config/_12525_",
    "u_config/_12526_", "u_config/_12527_", "u_config/_12528_", "u_config/_12639_",
    "u_config/_12661_", "u_config/_12673_", "u_config/_12944_", "u_config/_12996_",
    "u_config/_12997_", "u_config/_13000_", "u_config/_13001_", "u_config/_13002_",
    "u_score/_8327_", "u_score/_8328_", "u_score/_8329_", "u_score/_8330_", "u_score/_8331_",
    "u_score/_8332_", "u_score/_8333_", "u_score/_8334_", "u_score/_8335_", "u_score/_8336_",
    "u_score/_8337_", "u_score/_8338_", "u_score/_8339_", "u_score/_8340_", "u_score/_8341_",
    "u_score/_8342_", "u_score/_8343_", "u_score/_8344_", "u_score/_8345_", "u_score/_8346_",
    "u_score/_8347_", "u_score/_8348_", "u_score/_8349_", "u_score/_8350_", "u_score/_8351_",
    "u_score/_8352_", "u_score/_8353_", "u_score/_8354_", "u_score/_8355_", "u_score/_8356_",
    "u_score/_8357_", "u_score/_8358_", "u_score/_8359_", "u_score/_8360_", "u_score/_8361_",
    "u_score/_8362_", "u_score/_8363_", "u_score/_8364_", "u_score/_8365_", "u_score/_8366_",
    "u_score/_8367_", "u_score/_8368_", "u_score/_8369_", "u_score/_8370_", "u_score/_8371_",
    "u_score/_8372_", "u_score/_8373_", "u_score/_8374_", "u_score/_8376_", "u_score/_8377_",
    "u_score/_8378_", "u_score/_8379_", "u_score/_8380_", "u_score/_8381_", "u_score/_8382_",
    "u_score/_8383_", "u_score/_8384_", "u_score/_8385_", "u_score/_8386_", "u_score/_8387_",
    "u_score/_8388_", "u_score/_8389_", "u_score/_8390_", "u_score/_8391_", "u_score/_8392_",
    "u_score/_8393_", "u_score/_8394_", "u_score/_8395_", "u_score/_8396_", "u_score/_8397_",
    "u_score/_8398_", "u_score/_8400_", "u_score/_8401_", "u_score/_8402_", "u_score/_8403_",
    "u_score/_8404_", "u_score/_8405_", "u_score/_8406_", "u_score/_8407_", "u_score/_8408_",
    "u_score/_8409_", "u_score/_8410_", "u_score/_8411_", "u_score/_8412_", "u_score/_8413_",
    "u_score/_8414_", "u_score/_8415_", "u_score/_8416_", "u_score/_8417_", "u_score/_8418_",
    "u_score/_8419_", "u_score/_8420_", "u_score/_8421_", "u_score/_8422_", "u_score/_8424_",
    "u_score/_8425_", "u_score/_8426_", "u_score/_8427_", "u_score/_8428_", "u_score/_8429_",
    "u_score/_8430_", "u_score/_8431_", "u_score/_8432_", "u_score/_8433_", "u_score/_8434_",
    "u_score/_8435_", "u_score/_8436_", "u_score/_8437_", "u_score/_8438_", "u_score/_8439_",
    "u_score/_8440_", "u_score/_8441_", "u_score/_8442_", "u_score/_8443_", "u_score/_8444_",
    "u_score/_8445_", "u_score/_8446_", "u_score/_8447_", "u_score/_8448_", "u_score/_8449_",
    "u_score/_8450_", "u_score/_8451_", "u_score/_8452_", "u_score/_8453_", "u_score/_8454_",
    "u_score/_8455_", "u_score/_8456_", "u_score/_8457_", "u_score/_8458_", "u_score/_8459_",
    "u_score/_8460_", "u_score/_8461_", "u_score/_8462_", "u_score/_8463_", "u_score/_8464_",
    "u_score/_8465_", "u_score/_8466_", "u_score/_8467_", "u_score/_8468_", "u_score/_8469_",
    "u_score/_8470_", "u_score/_8471_", "u_score/_8472_", "u_score/_8473_", "u_score/_8474_",
    "u_score/_8475_", "u_score/_8476_", "u_score/_8477_", "u_score/_8478_", "u_score/_8479_",
    "u_score/_8480_", "u_score/_8481_", "u_score/_8482_", "u_score/_8483_", "u_score/_8484_",
    "u_score/_8485_", "u_score/_8486_", "u_score/_8487_", "u_score/_8488_", "u_score/_8489_",
    "u_score/_8490_", "u_score/_8491_", "u_score/_8492_", "u_score/_8493_", "u_score/_8494_",
    "u_score/_8495_", "u_score/_8496_", "u_score/_8497_", "u_score/_8498_", "u_score/_8499_",
    "u_score/_8500_", "u_score/_8501_", "u_score/_8502_", "u_score/_8503_", "u_score/_8504_",
    "u_score/_8505_", "u_score/_8506_", "u_score/_8507_", "u_score/_8508_", "u_score/_8509_",
    "u_score/_8510_", "u_score/_8511_", "u_score/_8512_", "u_score/_8513_", "u_score/_8514_",
    "u_score/_8515_", "u_score/_8516_", "u_score/_8517_", "u_score/_8518_", "u_score/_8519_",
    "u_score/_8520_", "u_score/_8521_", "u_score/_8522_", "u_score/_8523_", "u_score/_8524_",
    "u_score/_8525_", "u_score/_8526_", "u_score/_8527_", "u_score/_8528_", "u_score/_8529_",
    "u_score/_8530_", "u_score/_8531_", "u_score/_8532_", "u_score/_8533_", "u_score/_8534_",
    "u_score/_8535_", "u_score/_8536_", "u_score/_8537_", "u_score/_8538_", "u_score/_8539_",
    "u_score/_8540_", "u_score/_8541_", "u_score/_8542_", "u_score/_8543_", "u_score/_8544_",
    "u_score/_8545_", "u_score/_8546_", "u_score/_8547_", "u_score/_8548_", "u_score/_8549_",
    "u_score/_8550_", "u_score/_8551_", "u_score/_8552_", "u_score/_8553_", "u_score/_8554_",
    "u_score/_8555_", "u_score/_8556_", "u_score/_8557_", "u_score/_8558_", "u_score/_8559_",
    "u_score/_8560_", "u_score/_8561_", "u_score/_8562_", "u_score/_8563_", "u_score/_8564_",
    "u_score/_8565_", "u_score/_8566_", "u_score/_8567_", "u_score/_8568_", "u_score/_8569_",
    "u_score/_8570_", "u_score/_8571_", "u_score/_8572_", "u_score/_8573_", "u_score/_8574_",
    "u_score/_8575_", "u_score/_8576_", "u_score/_8577_", "u_score/_8578_", "u_score/_8579_",
    "u_score/_8580_", "u_score/_8581_", "u_score/_8582_", "u_score/_8583_", "u_score/_8584_",
    "u_score/_8585_", "u_score/_8586_", "u_score/_8587_", "u_score/_8588_", "u_score/_8589_",
    "u_score/_8590_", "u_score/_8591_", "u_score/_8592_", "u_score/_8593_", "u_score/_8594_",
    "u_score/_8595_", "u_score/_8596_", "u_score/_8597_", "u_score/_8598_", "u_score/_8599_",
    "u_score/_8600_", "u_score/_8601_", "u_score/_8602_", "u_score/_8603_", "u_score/_8604_",
    "u_score/_8605_", "u_score/_8606_", "u_score/_8607_", "u_score/_8608_", "u_score/_8609_",
    "u_score/_8610_", "u_score/_8611_", "u_score/_8612_", "u_score/_8613_", "u_score/_8614_",
    "u_score/_8615_", "u_score/_8616_", "u_score/_8617_", "u_score/_8618_", "u_score/_8619_",
    "u_score/_8620_", "u_score/_8621_", "u_score/_8622_", "u_score/_8623_", "u_score/_8624_",
    "u_score/_8625_", "u_score/_8626_", "u_score/_8627_", "u_score/_8628_", "u_score/_8629_",
    "u_score/_8630_", "u_score/_8631_", "u_score/_8632_", "u_score/_8633_", "u_score/_8634_",
    "u_score/_8635_", "u_score/_8636_", "u_score/_8637_", "u_score/_8638_", "u_score/_8639_",
    "u_score/_8640_", "u_score/_8641_", "u_score/_8642_", "u_score/_8643_", "u_score/_8644_",
    "u_score/_8645_", "u_score/_8646_", "u_score/_8647_", "u_score/_8648_", "u_score/_8649_",
    "u_score/_8650_", "u_score/_8651_", "u_score/_8652_", "u_score/_8653_", "u_score/_8654_",
    "u_score/_8655_", "u_score/_8656_", "u_score/_8657_", "u_score/_8658_", "u_score/_8659_",
    "u_score/_8660_", "u_score/_8661_", "u_score/_8662_", "u_score/_8663_", "u_score/_8664_",
    "u_score/_8665_", "u_score/_8666_", "u_score/_8667_", "u_score/_8668_", "u_score/_8669_",
    "u_score/_8670_", "u_score/_8671_", "u_score/_8672_", "u_score/_8673_", "u_score/_8674_",
    "u_score/_8675_", "u_score/_8676_", "u_score/_8677_", "u_score/_8678_", "u_score/_8679_",
    "u_score/_8680_", "u_score/_8681_", "u_score/_8682_", "u_score/_8683_", "u_score/_8684_",
    "u_score/_8685_", "u_score/_8686_", "u_score/_8687_", "u_score/_8688_", "u_score/_8689_",
    "u_score/_8690_", "u_score/_8691_", "u_score/_8692_", "u_score/_8693_", "u_score/_8694_",
    "u_score/_8695_", "u_score/_8696_", "u_score/_8697_", "u_score/_8698_", "u_score/_8699_",
    "u_score/_8700_", "u_score/_8701_", "u_score/_8702_", "u_score/_8703_", "u_score/_8704_",
    "u_score/_8705_", "u_score/_8706_", "u_score/_8707_", "u_score/_8708_", "u_score/_8709_",
    "u_score/_8710_", "u_score/_8711_", "u_score/_8712_", "u_score/_8713_", "u_score/_8714_",
    "u_score/_8715_", "u_score/_8716_", "u_score/_8717_", "u_score/_8718_", "u_score/_8719_",
    "u_score/_8720_", "u_score/_8721_", "u_score/_8722_", "u_score/_8723_", "u_score/_8724_",
    "u_score/_8725_", "u_score/_8726_", "u_score/_8727_", "u_score/_8728_", "u_score/_8729_",
    "u_score/_8730_", "u_score/_8731_", "u_score/_8732_", "u_score/_8733_", "u_score/_8734_",
    "u_score/_8735_", "u_score/_8736_", "u_score/_8737_", "u_score/_8738_", "u_score/_8739_",
    "u_score/_8740_", "u_score/_8741_", "u_score/_8742_", "u_score/_8743_", "u_score/_8744_",
    "u_score/_8745_", "u_score/_8746_", "u_score/_8747_"
]
reason = "the old fan-in cones of the eight passed registers are removed where the new cones take their loads"

# At most 5% of the 74,603 routed signal nets of release 1.2 are routed again
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3730

[[mode]]
name = "func"
sdc = ["flow/constraints/majuro_adt_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/majuro_adt_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[power]
# the power run keeps ring_clk at its signed-off 20 ns for the whole run,
# where the bench runs load the configuration at 2.2 ns to save time
workload = "test=workload +ring_period_ns=20"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
macro_mw.fakeram_256x64 = 3.5

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after floorplan and chains are stitched by location after global placement"

# clock crossings between clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_config.ack", "u_core_reset.hold_stage[1]"]
reason = "the ring request, the core's acknowledge and the core's reset state each cross through a two-flop adt_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring.hold_word"]
to = ["u_config.command", "u_config.address", "u_config.cfg_wdata"]
reason = "the held command word stays stable while the request is high; the core takes it through u_gate_command, which the request synchroniser enables"

[[crossing]]
scheme = "qualified"
from = ["u_config.result_data", "u_config.result_status"]
to = ["u_ring.frame"]
reason = "the core's result and status stay stable while the acknowledge is high, and through a core reset, which keeps them, until the ring side has seen it, given the reset's minimum of 3 ring_clk cycles; the ring side loads them into its frame only after two samples of the acknowledge synchroniser with no core reset seen"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.sync_stage"]
modes = ["func"]
reason = "the core reset is asserted asynchronously into adt_reset_sync and released on clk; scan_mode bypasses it in test"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.sync_stage"]
modes = ["func"]
reason = "the ring reset is asserted asynchronously into adt_reset_sync and released on ring_clk; scan_mode bypasses it in test"

# unused object bits
[[allow]]
what = "unread_input"
names = ["west_data[29]", "west_data[30]", "west_data[31]", "west_data[61]", "west_data[62]", "west_data[63]",
         "west_data[93]", "west_data[94]", "west_data[95]", "west_data[125]", "west_data[126]", "west_data[127]"]
reason = "bits 31:29 of each 32-bit object slot are unused by the interface and sent as 0, so the capture registers take only bits 28:0"

# equal scores must catch the strict comparison of release 1.2
[[fault]]
patch = "tests/cases/threshold_strict.patch"
fails = "bench"

# written by scripts/power_sources.py from build/xga/flow/7_final.def; do not edit
# chip TopMetal2 straps every 150 um for each net, VDD and VSS half a pitch apart
[power]
sources.VDD = [["TopMetal1", 98.040, 97.460], ["TopMetal1", 173.640, 97.460], ["TopMetal1", 249.240, 97.460], ["TopMetal1", 324.840, 97.460], ["TopMetal1", 400.440, 97.460], ["TopMetal1", 476.040, 97.460], ["TopMetal1", 551.640, 97.460], ["TopMetal1", 627.240, 97.460], ["TopMetal1", 702.840, 97.460], ["TopMetal1", 778.440, 97.460], ["TopMetal1", 854.040, 97.460], ["TopMetal1", 929.640, 97.460], ["TopMetal1", 1005.240, 97.460], ["TopMetal1", 1080.840, 97.460], ["TopMetal1", 1156.440, 97.460], ["TopMetal1", 1232.040, 97.460], ["TopMetal1", 1307.640, 97.460], ["TopMetal1", 1383.240, 97.460], ["TopMetal1", 1458.840, 97.460], ["TopMetal1", 1534.440, 97.460], ["TopMetal1", 1610.040, 97.460], ["TopMetal1", 1685.640, 97.460], ["TopMetal1", 1761.240, 97.460], ["TopMetal1", 1836.840, 97.460], ["TopMetal1", 1912.440, 97.460], ["TopMetal1", 1988.040, 97.460], ["TopMetal1", 2063.640, 97.460], ["TopMetal1", 2139.240, 97.460], ["TopMetal1", 98.040, 247.460], ["TopMetal1", 173.640, 247.460], ["TopMetal1", 249.240, 247.460], ["TopMetal1", 324.840, 247.460], ["TopMetal1", 400.440, 247.460], ["TopMetal1", 476.040, 247.460], ["TopMetal1", 551.640, 247.460], ["TopMetal1", 627.240, 247.460], ["TopMetal1", 702.840, 247.460], ["TopMetal1", 778.440, 247.460], ["TopMetal1", 854.040, 247.460], ["TopMetal1", 929.640, 247.460], ["TopMetal1", 1005.240, 247.460], ["TopMetal1", 1080.840, 247.460], ["TopMetal1", 1156.440, 247.460], ["TopMetal1", 1232.040, 247.460], ["TopMetal1", 1307.640, 247.460], ["TopMetal1", 1383.240, 247.460], ["TopMetal1", 1458.840, 247.460], ["TopMetal1", 1534.440, 247.460], ["TopMetal1", 1610.040, 247.460], ["TopMetal1", 1685.640, 247.460], ["TopMetal1", 1761.240, 247.460], ["TopMetal1", 1836.840, 247.460], ["TopMetal1", 1912.440, 247.460], ["TopMetal1", 1988.040, 247.460], ["TopMetal1", 2063.640, 247.460], ["TopMetal1", 2139.240, 247.460], ["TopMetal1", 98.040, 397.460], ["TopMetal1", 173.640, 397.460], ["TopMetal1", 249.240, 397.460], ["TopMetal1", 324.840, 397.460], ["TopMetal1", 400.440, 397.460], ["TopMetal1", 476.040, 397.460], ["TopMetal1", 551.640, 397.460], ["TopMetal1", 627.240, 397.460], ["TopMetal1", 702.840, 397.460], ["TopMetal1", 778.440, 397.460], ["TopMetal1", 854.040, 397.460], ["TopMetal1", 929.640, 397.460], ["TopMetal1", 1005.240, 397.460], ["TopMetal1", 1080.840, 397.460], ["TopMetal1", 1156.440, 397.460], ["TopMetal1", 1232.040, 397.460], ["TopMetal1", 1307.640, 397.460], ["TopMetal1", 1383.240, 397.460], ["TopMetal1", 1458.840, 397.460], ["TopMetal1", 1534.440, 397.460], ["TopMetal1", 1610.040, 397.460], ["TopMetal1", 1685.640, 397.460], ["TopMetal1", 1761.240, 397.460], ["TopMetal1", 1836.840, 397.460], ["TopMetal1", 1912.440, 397.460], ["TopMetal1", 1988.040, 397.460], ["TopMetal1", 2063.640, 397.460], ["TopMetal1", 2139.240, 397.460], ["TopMetal1", 98.040, 547.460], ["TopMetal1", 173.640, 547.460], ["TopMetal1", 249.240, 547.460], ["TopMetal1", 324.840, 547.460], ["TopMetal1", 400.440, 547.460], ["TopMetal1", 476.040, 547.460], ["TopMetal1", 551.640, 547.460], ["TopMetal1", 627.240, 547.460], ["TopMetal1", 702.840, 547.460], ["TopMetal1", 778.440, 547.460], ["TopMetal1", 854.040, 547.460], ["TopMetal1", 929.640, 547.460], ["TopMetal1", 1005.240, 547.460], ["TopMetal1", 1080.840, 547.460], ["TopMetal1", 1156.440, 547.460], ["TopMetal1", 1232.040, 547.460], ["TopMetal1", 1307.640, 547.460], ["TopMetal1", 1383.240, 547.460], ["TopMetal1", 1458.840, 547.460], ["TopMetal1", 1534.440, 547.460], ["TopMetal1", 1610.040, 547.460], ["TopMetal1", 1685.640, 547.460], ["TopMetal1", 1761.240, 547.460], ["TopMetal1", 1836.840, 547.460], ["TopMetal1", 1912.440, 547.460], ["TopMetal1", 1988.040, 547.460], ["TopMetal1", 2063.640, 547.460], ["TopMetal1", 2139.240, 547.460], ["TopMetal1", 98.040, 697.460], ["TopMetal1", 173.640, 697.460], ["TopMetal1", 249.240, 697.460], ["TopMetal1", 324.840, 697.460], ["TopMetal1", 400.440, 697.460], ["TopMetal1", 476.040, 697.460], ["TopMetal1", 551.640, 697.460], ["TopMetal1", 627.240, 697.460], ["TopMetal1", 702.840, 697.460], ["TopMetal1", 778.440, 697.460], ["TopMetal1", 854.040, 697.460], ["TopMetal1", 929.640, 697.460], ["TopMetal1", 1005.240, 697.460], ["TopMetal1", 1080.840, 697.460], ["TopMetal1", 1156.440, 697.460], ["TopMetal1", 1232.040, 697.460], ["TopMetal1", 1307.640, 697.460], ["TopMetal1", 1383.240, 697.460], ["TopMetal1", 1458.840, 697.460], ["TopMetal1", 1534.440, 697.460], ["TopMetal1", 1610.040, 697.460], ["TopMetal1", 1685.640, 697.460], ["TopMetal1", 1761.240, 697.460], ["TopMetal1", 1836.840, 697.460], ["TopMetal1", 1912.440, 697.460], ["TopMetal1", 1988.040, 697.460], ["TopMetal1", 2063.640, 697.460], ["TopMetal1", 2139.240, 697.460], ["TopMetal1", 98.040, 847.460], ["TopMetal1", 173.640, 847.460], ["TopMetal1", 249.240, 847.460], ["TopMetal1", 324.840, 847.460], ["TopMetal1", 400.440, 847.460], ["TopMetal1", 476.040, 847.460], ["TopMetal1", 551.640, 847.460], ["TopMetal1", 627.240, 847.460], ["TopMetal1", 702.840, 847.460], ["TopMetal1", 778.440, 847.460], ["TopMetal1", 854.040, 847.460], ["TopMetal1", 929.640, 847.460], ["TopMetal1", 1005.240, 847.460], ["TopMetal1", 1080.840, 847.460], ["TopMetal1", 1156.440, 847.460], ["TopMetal1", 1232.040, 847.460], ["TopMetal1", 1307.640, 847.460], ["TopMetal1", 1383.240, 847.460], ["TopMetal1", 1458.840, 847.460], ["TopMetal1", 1534.440, 847.460], ["TopMetal1", 1610.040, 847.460], ["TopMetal1", 1685.640, 847.460], ["TopMetal1", 1761.240, 847.460], ["TopMetal1", 1836.840, 847.460], ["TopMetal1", 1912.440, 847.460], ["TopMetal1", 1988.040, 847.460], ["TopMetal1", 2063.640, 847.460], ["TopMetal1", 2139.240, 847.460], ["TopMetal1", 98.040, 997.460], ["TopMetal1", 173.640, 997.460], ["TopMetal1", 249.240, 997.460], ["TopMetal1", 324.840, 997.460], ["TopMetal1", 400.440, 997.460], ["TopMetal1", 476.040, 997.460], ["TopMetal1", 551.640, 997.460], ["TopMetal1", 627.240, 997.460], ["TopMetal1", 702.840, 997.460], ["TopMetal1", 778.440, 997.460], ["TopMetal1", 854.040, 997.460], ["TopMetal1", 929.640, 997.460], ["TopMetal1", 1005.240, 997.460], ["TopMetal1", 1080.840, 997.460], ["TopMetal1", 1156.440, 997.460], ["TopMetal1", 1232.040, 997.460], ["TopMetal1", 1307.640, 997.460], ["TopMetal1", 1383.240, 997.460], ["TopMetal1", 1458.840, 997.460], ["TopMetal1", 1534.440, 997.460], ["TopMetal1", 1610.040, 997.460], ["TopMetal1", 1685.640, 997.460], ["TopMetal1", 1761.240, 997.460], ["TopMetal1", 1836.840, 997.460], ["TopMetal1", 1912.440, 997.460], ["TopMetal1", 1988.040, 997.460], ["TopMetal1", 2063.640, 997.460], ["TopMetal1", 2139.240, 997.460], ["TopMetal1", 98.040, 1147.460], ["TopMetal1", 173.640, 1147.460], ["TopMetal1", 249.240, 1147.460], ["TopMetal1", 324.840, 1147.460], ["TopMetal1", 400.440, 1147.460], ["TopMetal1", 476.040, 1147.460], ["TopMetal1", 551.640, 1147.460], ["TopMetal1", 627.240, 1147.460], ["TopMetal1", 702.840, 1147.460], ["TopMetal1", 778.440, 1147.460], ["TopMetal1", 854.040, 1147.460], ["TopMetal1", 929.640, 1147.460], ["TopMetal1", 1005.240, 1147.460], ["TopMetal1", 1080.840, 1147.460], ["TopMetal1", 1156.440, 1147.460], ["TopMetal1", 1232.040, 1147.460], ["TopMetal1", 1307.640, 1147.460], ["TopMetal1", 1383.240, 1147.460], ["TopMetal1", 1458.840, 1147.460], ["TopMetal1", 1534.440, 1147.460], ["TopMetal1", 1610.040, 1147.460], ["TopMetal1", 1685.640, 1147.460], ["TopMetal1", 1761.240, 1147.460], ["TopMetal1", 1836.840, 1147.460], ["TopMetal1", 1912.440, 1147.460], ["TopMetal1", 1988.040, 1147.460], ["TopMetal1", 2063.640, 1147.460], ["TopMetal1", 2139.240, 1147.460], ["TopMetal1", 98.040, 1297.460], ["TopMetal1", 173.640, 1297.460], ["TopMetal1", 249.240, 1297.460], ["TopMetal1", 324.840, 1297.460], ["TopMetal1", 400.440, 1297.460], ["TopMetal1", 476.040, 1297.460], ["TopMetal1", 551.640, 1297.460], ["TopMetal1", 627.240, 1297.460], ["TopMetal1", 702.840, 1297.460], ["TopMetal1", 778.440, 1297.460], ["TopMetal1", 854.040, 1297.460], ["TopMetal1", 929.640, 1297.460], ["TopMetal1", 1005.240, 1297.460], ["TopMetal1", 1080.840, 1297.460], ["TopMetal1", 1156.440, 1297.460], ["TopMetal1", 1232.040, 1297.460], ["TopMetal1", 1307.640, 1297.460], ["TopMetal1", 1383.240, 1297.460], ["TopMetal1", 1458.840, 1297.460], ["TopMetal1", 1534.440, 1297.460], ["TopMetal1", 1610.040, 1297.460], ["TopMetal1", 1685.640, 1297.460], ["TopMetal1", 1761.240, 1297.460], ["TopMetal1", 1836.840, 1297.460], ["TopMetal1", 1912.440, 1297.460], ["TopMetal1", 1988.040, 1297.460], ["TopMetal1", 2063.640, 1297.460], ["TopMetal1", 2139.240, 1297.460]]
sources.VSS = [["TopMetal1", 60.240, 172.460], ["TopMetal1", 135.840, 172.460], ["TopMetal1", 211.440, 172.460], ["TopMetal1", 287.040, 172.460], ["TopMetal1", 362.640, 172.460], ["TopMetal1", 438.240, 172.460], ["TopMetal1", 513.840, 172.460], ["TopMetal1", 589.440, 172.460], ["TopMetal1", 665.040, 172.460], ["TopMetal1", 740.640, 172.460], ["TopMetal1", 816.240, 172.460], ["TopMetal1", 891.840, 172.460], ["TopMetal1", 967.440, 172.460], ["TopMetal1", 1043.040, 172.460], ["TopMetal1", 1118.640, 172.460], ["TopMetal1", 1194.240, 172.460], ["TopMetal1", 1269.840, 172.460], ["TopMetal1", 1345.440, 172.460], ["TopMetal1", 1421.040, 172.460], ["TopMetal1", 1496.640, 172.460], ["TopMetal1", 1572.240, 172.460], ["TopMetal1", 1647.840, 172.460], ["TopMetal1", 1723.440, 172.460], ["TopMetal1", 1799.040, 172.460], ["TopMetal1", 1874.640, 172.460], ["TopMetal1", 1950.240, 172.460], ["TopMetal1", 2025.840, 172.460], ["TopMetal1", 2101.440, 172.460], ["TopMetal1", 60.240, 322.460], ["TopMetal1", 135.840, 322.460], ["TopMetal1", 211.440, 322.460], ["TopMetal1", 287.040, 322.460], ["TopMetal1", 362.640, 322.460], ["TopMetal1", 438.240, 322.460], ["TopMetal1", 513.840, 322.460], ["TopMetal1", 589.440, 322.460], ["TopMetal1", 665.040, 322.460], ["TopMetal1", 740.640, 322.460], ["TopMetal1", 816.240, 322.460], ["TopMetal1", 891.840, 322.460], ["TopMetal1", 967.440, 322.460], ["TopMetal1", 1043.040, 322.460], ["TopMetal1", 1118.640, 322.460], ["TopMetal1", 1194.240, 322.460], ["TopMetal1", 1269.840, 322.460], ["TopMetal1", 1345.440, 322.460], ["TopMetal1", 1421.040, 322.460], ["TopMetal1", 1496.640, 322.460], ["TopMetal1", 1572.240, 322.460], ["TopMetal1", 1647.840, 322.460], ["TopMetal1", 1723.440, 322.460], ["TopMetal1", 1799.040, 322.460], ["TopMetal1", 1874.640, 322.460], ["TopMetal1", 1950.240, 322.460], ["TopMetal1", 2025.840, 322.460], ["TopMetal1", 2101.440, 322.460], ["TopMetal1", 60.240, 472.460], ["TopMetal1", 135.840, 472.460], ["TopMetal1", 211.440, 472.460], ["TopMetal1", 287.040, 472.460], ["TopMetal1", 362.640, 472.460], ["TopMetal1", 438.240, 472.460], ["TopMetal1", 513.840, 472.460], ["TopMetal1", 589.440, 472.460], ["TopMetal1", 665.040, 472.460], ["TopMetal1", 740.640, 472.460], ["TopMetal1", 816.240, 472.460], ["TopMetal1", 891.840, 472.460], ["TopMetal1", 967.440, 472.460], ["TopMetal1", 1043.040, 472.460], ["TopMetal1", 1118.640, 472.460], ["TopMetal1", 1194.240, 472.460], ["TopMetal1", 1269.840, 472.460], ["TopMetal1", 1345.440, 472.460], ["TopMetal1", 1421.040, 472.460], ["TopMetal1", 1496.640, 472.460], ["TopMetal1", 1572.240, 472.460], ["TopMetal1", 1647.840, 472.460], ["TopMetal1", 1723.440, 472.460], ["TopMetal1", 1799.040, 472.460], ["TopMetal1", 1874.640, 472.460], ["TopMetal1", 1950.240, 472.460], ["TopMetal1", 2025.840, 472.460], ["TopMetal1", 2101.440, 472.460], ["TopMetal1", 60.240, 622.460], ["TopMetal1", 135.840, 622.460], ["TopMetal1", 211.440, 622.460], ["TopMetal1", 287.040, 622.460], ["TopMetal1", 362.640, 622.460], ["TopMetal1", 438.240, 622.460], ["TopMetal1", 513.840, 622.460], ["TopMetal1", 589.440, 622.460], ["TopMetal1", 665.040, 622.460], ["TopMetal1", 740.640, 622.460], ["TopMetal1", 816.240, 622.460], ["TopMetal1", 891.840, 622.460], ["TopMetal1", 967.440, 622.460], ["TopMetal1", 1043.040, 622.460], ["TopMetal1", 1118.640, 622.460], ["TopMetal1", 1194.240, 622.460], ["TopMetal1", 1269.840, 622.460], ["TopMetal1", 1345.440, 622.460], ["TopMetal1", 1421.040, 622.460], ["TopMetal1", 1496.640, 622.460], ["TopMetal1", 1572.240, 622.460], ["TopMetal1", 1647.840, 622.460], ["TopMetal1", 1723.440, 622.460], ["TopMetal1", 1799.040, 622.460], ["TopMetal1", 1874.640, 622.460], ["TopMetal1", 1950.240, 622.460], ["TopMetal1", 2025.840, 622.460], ["TopMetal1", 2101.440, 622.460], ["TopMetal1", 60.240, 772.460], ["TopMetal1", 135.840, 772.460], ["TopMetal1", 211.440, 772.460], ["TopMetal1", 287.040, 772.460], ["TopMetal1", 362.640, 772.460], ["TopMetal1", 438.240, 772.460], ["TopMetal1", 513.840, 772.460], ["TopMetal1", 589.440, 772.460], ["TopMetal1", 665.040, 772.460], ["TopMetal1", 740.640, 772.460], ["TopMetal1", 816.240, 772.460], ["TopMetal1", 891.840, 772.460], ["TopMetal1", 967.440, 772.460], ["TopMetal1", 1043.040, 772.460], ["TopMetal1", 1118.640, 772.460], ["TopMetal1", 1194.240, 772.460], ["TopMetal1", 1269.840, 772.460], ["TopMetal1", 1345.440, 772.460], ["TopMetal1", 1421.040, 772.460], ["TopMetal1", 1496.640, 772.460], ["TopMetal1", 1572.240, 772.460], ["TopMetal1", 1647.840, 772.460], ["TopMetal1", 1723.440, 772.460], ["TopMetal1", 1799.040, 772.460], ["TopMetal1", 1874.640, 772.460], ["TopMetal1", 1950.240, 772.460], ["TopMetal1", 2025.840, 772.460], ["TopMetal1", 2101.440, 772.460], ["TopMetal1", 60.240, 922.460], ["TopMetal1", 135.840, 922.460], ["TopMetal1", 211.440, 922.460], ["TopMetal1", 287.040, 922.460], ["TopMetal1", 362.640, 922.460], ["TopMetal1", 438.240, 922.460], ["TopMetal1", 513.840, 922.460], ["TopMetal1", 589.440, 922.460], ["TopMetal1", 665.040, 922.460], ["TopMetal1", 740.640, 922.460], ["TopMetal1", 816.240, 922.460], ["TopMetal1", 891.840, 922.460], ["TopMetal1", 967.440, 922.460], ["TopMetal1", 1043.040, 922.460], ["TopMetal1", 1118.640, 922.460], ["TopMetal1", 1194.240, 922.460], ["TopMetal1", 1269.840, 922.460], ["TopMetal1", 1345.440, 922.460], ["TopMetal1", 1421.040, 922.460], ["TopMetal1", 1496.640, 922.460], ["TopMetal1", 1572.240, 922.460], ["TopMetal1", 1647.840, 922.460], ["TopMetal1", 1723.440, 922.460], ["TopMetal1", 1799.040, 922.460], ["TopMetal1", 1874.640, 922.460], ["TopMetal1", 1950.240, 922.460], ["TopMetal1", 2025.840, 922.460], ["TopMetal1", 2101.440, 922.460], ["TopMetal1", 60.240, 1072.460], ["TopMetal1", 135.840, 1072.460], ["TopMetal1", 211.440, 1072.460], ["TopMetal1", 287.040, 1072.460], ["TopMetal1", 362.640, 1072.460], ["TopMetal1", 438.240, 1072.460], ["TopMetal1", 513.840, 1072.460], ["TopMetal1", 589.440, 1072.460], ["TopMetal1", 665.040, 1072.460], ["TopMetal1", 740.640, 1072.460], ["TopMetal1", 816.240, 1072.460], ["TopMetal1", 891.840, 1072.460], ["TopMetal1", 967.440, 1072.460], ["TopMetal1", 1043.040, 1072.460], ["TopMetal1", 1118.640, 1072.460], ["TopMetal1", 1194.240, 1072.460], ["TopMetal1", 1269.840, 1072.460], ["TopMetal1", 1345.440, 1072.460], ["TopMetal1", 1421.040, 1072.460], ["TopMetal1", 1496.640, 1072.460], ["TopMetal1", 1572.240, 1072.460], ["TopMetal1", 1647.840, 1072.460], ["TopMetal1", 1723.440, 1072.460], ["TopMetal1", 1799.040, 1072.460], ["TopMetal1", 1874.640, 1072.460], ["TopMetal1", 1950.240, 1072.460], ["TopMetal1", 2025.840, 1072.460], ["TopMetal1", 2101.440, 1072.460], ["TopMetal1", 60.240, 1222.460], ["TopMetal1", 135.840, 1222.460], ["TopMetal1", 211.440, 1222.460], ["TopMetal1", 287.040, 1222.460], ["TopMetal1", 362.640, 1222.460], ["TopMetal1", 438.240, 1222.460], ["TopMetal1", 513.840, 1222.460], ["TopMetal1", 589.440, 1222.460], ["TopMetal1", 665.040, 1222.460], ["TopMetal1", 740.640, 1222.460], ["TopMetal1", 816.240, 1222.460], ["TopMetal1", 891.840, 1222.460], ["TopMetal1", 967.440, 1222.460], ["TopMetal1", 1043.040, 1222.460], ["TopMetal1", 1118.640, 1222.460], ["TopMetal1", 1194.240, 1222.460], ["TopMetal1", 1269.840, 1222.460], ["TopMetal1", 1345.440, 1222.460], ["TopMetal1", 1421.040, 1222.460], ["TopMetal1", 1496.640, 1222.460], ["TopMetal1", 1572.240, 1222.460], ["TopMetal1", 1647.840, 1222.460], ["TopMetal1", 1723.440, 1222.460], ["TopMetal1", 1799.040, 1222.460], ["TopMetal1", 1874.640, 1222.460], ["TopMetal1", 1950.240, 1222.460], ["TopMetal1", 2025.840, 1222.460], ["TopMetal1", 2101.440, 1222.460], ["TopMetal1", 60.240, 1372.460], ["TopMetal1", 135.840, 1372.460], ["TopMetal1", 211.440, 1372.460], ["TopMetal1", 287.040, 1372.460], ["TopMetal1", 362.640, 1372.460], ["TopMetal1", 438.240, 1372.460], ["TopMetal1", 513.840, 1372.460], ["TopMetal1", 589.440, 1372.460], ["TopMetal1", 665.040, 1372.460], ["TopMetal1", 740.640, 1372.460], ["TopMetal1", 816.240, 1372.460], ["TopMetal1", 891.840, 1372.460], ["TopMetal1", 967.440, 1372.460], ["TopMetal1", 1043.040, 1372.460], ["TopMetal1", 1118.640, 1372.460], ["TopMetal1", 1194.240, 1372.460], ["TopMetal1", 1269.840, 1372.460], ["TopMetal1", 1345.440, 1372.460], ["TopMetal1", 1421.040, 1372.460], ["TopMetal1", 1496.640, 1372.460], ["TopMetal1", 1572.240, 1372.460], ["TopMetal1", 1647.840, 1372.460], ["TopMetal1", 1723.440, 1372.460], ["TopMetal1", 1799.040, 1372.460], ["TopMetal1", 1874.640, 1372.460], ["TopMetal1", 1950.240, 1372.460], ["TopMetal1", 2025.840, 1372.460], ["TopMetal1", 2101.440, 1372.460]]

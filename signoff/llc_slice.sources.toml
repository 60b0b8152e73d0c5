# Feed points of the llc_slice bumps, 40 um pitch, written by flow/top/bumps.tcl
[power]
sources.VDD = [["M9", 9.539, 6.530], ["M9", 9.539, 12.530], ["M9", 9.539, 18.530], ["M9", 9.539, 86.530], ["M9", 9.539, 92.530], ["M9", 9.539, 98.530], ["M9", 9.539, 166.530], ["M9", 9.539, 172.530], ["M9", 9.539, 178.530], ["M9", 9.539, 246.530], ["M9", 9.539, 252.530], ["M9", 9.539, 258.530], ["M9", 9.539, 326.530], ["M9", 9.539, 332.530], ["M9", 9.539, 338.530], ["M9", 49.539, 46.530], ["M9", 49.539, 52.530], ["M9", 49.539, 58.530], ["M9", 49.539, 126.530], ["M9", 49.539, 132.530], ["M9", 49.539, 138.530], ["M9", 49.539, 206.530], ["M9", 49.539, 212.530], ["M9", 49.539, 218.530], ["M9", 49.539, 286.530], ["M9", 49.539, 292.530], ["M9", 49.539, 298.530], ["M9", 89.539, 6.530], ["M9", 89.539, 12.530], ["M9", 89.539, 18.530], ["M9", 89.539, 86.530], ["M9", 89.539, 92.530], ["M9", 89.539, 98.530], ["M9", 89.539, 166.530], ["M9", 89.539, 172.530], ["M9", 89.539, 178.530], ["M9", 89.539, 246.530], ["M9", 89.539, 252.530], ["M9", 89.539, 258.530], ["M9", 89.539, 326.530], ["M9", 89.539, 332.530], ["M9", 89.539, 338.530], ["M9", 129.539, 46.530], ["M9", 129.539, 52.530], ["M9", 129.539, 58.530], ["M9", 129.539, 126.530], ["M9", 129.539, 132.530], ["M9", 129.539, 138.530], ["M9", 129.539, 206.530], ["M9", 129.539, 212.530], ["M9", 129.539, 218.530], ["M9", 129.539, 286.530], ["M9", 129.539, 292.530], ["M9", 129.539, 298.530], ["M9", 169.539, 6.530], ["M9", 169.539, 12.530], ["M9", 169.539, 18.530], ["M9", 169.539, 86.530], ["M9", 169.539, 92.530], ["M9", 169.539, 98.530], ["M9", 169.539, 166.530], ["M9", 169.539, 172.530], ["M9", 169.539, 178.530], ["M9", 169.539, 246.530], ["M9", 169.539, 252.530], ["M9", 169.539, 258.530], ["M9", 169.539, 326.530], ["M9", 169.539, 332.530], ["M9", 169.539, 338.530], ["M9", 209.539, 46.530], ["M9", 209.539, 52.530], ["M9", 209.539, 58.530], ["M9", 209.539, 126.530], ["M9", 209.539, 132.530], ["M9", 209.539, 138.530], ["M9", 209.539, 206.530], ["M9", 209.539, 212.530], ["M9", 209.539, 218.530], ["M9", 209.539, 286.530], ["M9", 209.539, 292.530], ["M9", 209.539, 298.530], ["M9", 249.539, 6.530], ["M9", 249.539, 12.530], ["M9", 249.539, 18.530], ["M9", 249.539, 86.530], ["M9", 249.539, 92.530], ["M9", 249.539, 98.530], ["M9", 249.539, 166.530], ["M9", 249.539, 172.530], ["M9", 249.539, 178.530], ["M9", 249.539, 246.530], ["M9", 249.539, 252.530], ["M9", 249.539, 258.530], ["M9", 249.539, 326.530], ["M9", 249.539, 332.530], ["M9", 249.539, 338.530], ["M9", 289.539, 46.530], ["M9", 289.539, 52.530], ["M9", 289.539, 58.530], ["M9", 289.539, 126.530], ["M9", 289.539, 132.530], ["M9", 289.539, 138.530], ["M9", 289.539, 206.530], ["M9", 289.539, 212.530], ["M9", 289.539, 218.530], ["M9", 289.539, 286.530], ["M9", 289.539, 292.530], ["M9", 289.539, 298.530], ["M9", 329.539, 6.530], ["M9", 329.539, 12.530], ["M9", 329.539, 18.530], ["M9", 329.539, 86.530], ["M9", 329.539, 92.530], ["M9", 329.539, 98.530], ["M9", 329.539, 166.530], ["M9", 329.539, 172.530], ["M9", 329.539, 178.530], ["M9", 329.539, 246.530], ["M9", 329.539, 252.530], ["M9", 329.539, 258.530], ["M9", 329.539, 326.530], ["M9", 329.539, 332.530], ["M9", 329.539, 338.530], ["M9", 369.539, 46.530], ["M9", 369.539, 52.530], ["M9", 369.539, 58.530], ["M9", 369.539, 126.530], ["M9", 369.539, 132.530], ["M9", 369.539, 138.530], ["M9", 369.539, 206.530], ["M9", 369.539, 212.530], ["M9", 369.539, 218.530], ["M9", 369.539, 286.530], ["M9", 369.539, 292.530], ["M9", 369.539, 298.530], ["M9", 409.539, 6.530], ["M9", 409.539, 12.530], ["M9", 409.539, 18.530], ["M9", 409.539, 86.530], ["M9", 409.539, 92.530], ["M9", 409.539, 98.530], ["M9", 409.539, 166.530], ["M9", 409.539, 172.530], ["M9", 409.539, 178.530], ["M9", 409.539, 246.530], ["M9", 409.539, 252.530], ["M9", 409.539, 258.530], ["M9", 409.539, 326.530], ["M9", 409.539, 332.530], ["M9", 409.539, 338.530], ["M9", 449.539, 46.530], ["M9", 449.539, 52.530], ["M9", 449.539, 58.530], ["M9", 449.539, 126.530], ["M9", 449.539, 132.530], ["M9", 449.539, 138.530], ["M9", 449.539, 206.530], ["M9", 449.539, 212.530], ["M9", 449.539, 218.530], ["M9", 449.539, 286.530], ["M9", 449.539, 292.530], ["M9", 449.539, 298.530], ["M9", 489.539, 6.530], ["M9", 489.539, 12.530], ["M9", 489.539, 18.530], ["M9", 489.539, 86.530], ["M9", 489.539, 92.530], ["M9", 489.539, 98.530], ["M9", 489.539, 166.530], ["M9", 489.539, 172.530], ["M9", 489.539, 178.530], ["M9", 489.539, 246.530], ["M9", 489.539, 252.530], ["M9", 489.539, 258.530], ["M9", 489.539, 326.530], ["M9", 489.539, 332.530], ["M9", 489.539, 338.530], ["M9", 529.539, 46.530], ["M9", 529.539, 52.530], ["M9", 529.539, 58.530], ["M9", 529.539, 126.530], ["M9", 529.539, 132.530], ["M9", 529.539, 138.530], ["M9", 529.539, 206.530], ["M9", 529.539, 212.530], ["M9", 529.539, 218.530], ["M9", 529.539, 286.530], ["M9", 529.539, 292.530], ["M9", 529.539, 298.530], ["M9", 569.539, 6.530], ["M9", 569.539, 12.530], ["M9", 569.539, 18.530], ["M9", 569.539, 86.530], ["M9", 569.539, 92.530], ["M9", 569.539, 98.530], ["M9", 569.539, 166.530], ["M9", 569.539, 172.530], ["M9", 569.539, 178.530], ["M9", 569.539, 246.530], ["M9", 569.539, 252.530], ["M9", 569.539, 258.530], ["M9", 569.539, 326.530], ["M9", 569.539, 332.530], ["M9", 569.539, 338.530], ["M9", 609.539, 46.530], ["M9", 609.539, 52.530], ["M9", 609.539, 58.530], ["M9", 609.539, 126.530], ["M9", 609.539, 132.530], ["M9", 609.539, 138.530], ["M9", 609.539, 206.530], ["M9", 609.539, 212.530], ["M9", 609.539, 218.530], ["M9", 609.539, 286.530], ["M9", 609.539, 292.530], ["M9", 609.539, 298.530], ["M9", 649.539, 6.530], ["M9", 649.539, 12.530], ["M9", 649.539, 18.530], ["M9", 649.539, 86.530], ["M9", 649.539, 92.530], ["M9", 649.539, 98.530], ["M9", 649.539, 166.530], ["M9", 649.539, 172.530], ["M9", 649.539, 178.530], ["M9", 649.539, 246.530], ["M9", 649.539, 252.530], ["M9", 649.539, 258.530], ["M9", 649.539, 326.530], ["M9", 649.539, 332.530], ["M9", 649.539, 338.530], ["M9", 689.539, 46.530], ["M9", 689.539, 52.530], ["M9", 689.539, 58.530], ["M9", 689.539, 126.530], ["M9", 689.539, 132.530], ["M9", 689.539, 138.530], ["M9", 689.539, 206.530], ["M9", 689.539, 212.530], ["M9", 689.539, 218.530], ["M9", 689.539, 286.530], ["M9", 689.539, 292.530], ["M9", 689.539, 298.530], ["M9", 729.539, 6.530], ["M9", 729.539, 12.530], ["M9", 729.539, 18.530], ["M9", 729.539, 86.530], ["M9", 729.539, 92.530], ["M9", 729.539, 98.530], ["M9", 729.539, 166.530], ["M9", 729.539, 172.530], ["M9", 729.539, 178.530], ["M9", 729.539, 246.530], ["M9", 729.539, 252.530], ["M9", 729.539, 258.530], ["M9", 729.539, 326.530], ["M9", 729.539, 332.530], ["M9", 729.539, 338.530], ["M9", 769.539, 46.530], ["M9", 769.539, 52.530], ["M9", 769.539, 58.530], ["M9", 769.539, 126.530], ["M9", 769.539, 132.530], ["M9", 769.539, 138.530], ["M9", 769.539, 206.530], ["M9", 769.539, 212.530], ["M9", 769.539, 218.530], ["M9", 769.539, 286.530], ["M9", 769.539, 292.530], ["M9", 769.539, 298.530], ["M9", 809.539, 6.530], ["M9", 809.539, 12.530], ["M9", 809.539, 18.530], ["M9", 809.539, 86.530], ["M9", 809.539, 92.530], ["M9", 809.539, 98.530], ["M9", 809.539, 166.530], ["M9", 809.539, 172.530], ["M9", 809.539, 178.530], ["M9", 809.539, 246.530], ["M9", 809.539, 252.530], ["M9", 809.539, 258.530], ["M9", 809.539, 326.530], ["M9", 809.539, 332.530], ["M9", 809.539, 338.530], ["M9", 849.539, 46.530], ["M9", 849.539, 52.530], ["M9", 849.539, 58.530], ["M9", 849.539, 126.530], ["M9", 849.539, 132.530], ["M9", 849.539, 138.530], ["M9", 849.539, 206.530], ["M9", 849.539, 212.530], ["M9", 849.539, 218.530], ["M9", 849.539, 286.530], ["M9", 849.539, 292.530], ["M9", 849.539, 298.530]]
sources.VSS = [["M9", 17.539, 46.530], ["M9", 17.539, 52.530], ["M9", 17.539, 58.530], ["M9", 17.539, 126.530], ["M9", 17.539, 132.530], ["M9", 17.539, 138.530], ["M9", 17.539, 206.530], ["M9", 17.539, 212.530], ["M9", 17.539, 218.530], ["M9", 17.539, 286.530], ["M9", 17.539, 292.530], ["M9", 17.539, 298.530], ["M9", 57.539, 6.530], ["M9", 57.539, 12.530], ["M9", 57.539, 18.530], ["M9", 57.539, 86.530], ["M9", 57.539, 92.530], ["M9", 57.539, 98.530], ["M9", 57.539, 166.530], ["M9", 57.539, 172.530], ["M9", 57.539, 178.530], ["M9", 57.539, 246.530], ["M9", 57.539, 252.530], ["M9", 57.539, 258.530], ["M9", 57.539, 326.530], ["M9", 57.539, 332.530], ["M9", 57.539, 338.530], ["M9", 97.539, 46.530], ["M9", 97.539, 52.530], ["M9", 97.539, 58.530], ["M9", 97.539, 126.530], ["M9", 97.539, 132.530], ["M9", 97.539, 138.530], ["M9", 97.539, 206.530], ["M9", 97.539, 212.530], ["M9", 97.539, 218.530], ["M9", 97.539, 286.530], ["M9", 97.539, 292.530], ["M9", 97.539, 298.530], ["M9", 137.539, 6.530], ["M9", 137.539, 12.530], ["M9", 137.539, 18.530], ["M9", 137.539, 86.530], ["M9", 137.539, 92.530], ["M9", 137.539, 98.530], ["M9", 137.539, 166.530], ["M9", 137.539, 172.530], ["M9", 137.539, 178.530], ["M9", 137.539, 246.530], ["M9", 137.539, 252.530], ["M9", 137.539, 258.530], ["M9", 137.539, 326.530], ["M9", 137.539, 332.530], ["M9", 137.539, 338.530], ["M9", 177.539, 46.530], ["M9", 177.539, 52.530], ["M9", 177.539, 58.530], ["M9", 177.539, 126.530], ["M9", 177.539, 132.530], ["M9", 177.539, 138.530], ["M9", 177.539, 206.530], ["M9", 177.539, 212.530], ["M9", 177.539, 218.530], ["M9", 177.539, 286.530], ["M9", 177.539, 292.530], ["M9", 177.539, 298.530], ["M9", 217.539, 6.530], ["M9", 217.539, 12.530], ["M9", 217.539, 18.530], ["M9", 217.539, 86.530], ["M9", 217.539, 92.530], ["M9", 217.539, 98.530], ["M9", 217.539, 166.530], ["M9", 217.539, 172.530], ["M9", 217.539, 178.530], ["M9", 217.539, 246.530], ["M9", 217.539, 252.530], ["M9", 217.539, 258.530], ["M9", 217.539, 326.530], ["M9", 217.539, 332.530], ["M9", 217.539, 338.530], ["M9", 257.539, 46.530], ["M9", 257.539, 52.530], ["M9", 257.539, 58.530], ["M9", 257.539, 126.530], ["M9", 257.539, 132.530], ["M9", 257.539, 138.530], ["M9", 257.539, 206.530], ["M9", 257.539, 212.530], ["M9", 257.539, 218.530], ["M9", 257.539, 286.530], ["M9", 257.539, 292.530], ["M9", 257.539, 298.530], ["M9", 297.539, 6.530], ["M9", 297.539, 12.530], ["M9", 297.539, 18.530], ["M9", 297.539, 86.530], ["M9", 297.539, 92.530], ["M9", 297.539, 98.530], ["M9", 297.539, 166.530], ["M9", 297.539, 172.530], ["M9", 297.539, 178.530], ["M9", 297.539, 246.530], ["M9", 297.539, 252.530], ["M9", 297.539, 258.530], ["M9", 297.539, 326.530], ["M9", 297.539, 332.530], ["M9", 297.539, 338.530], ["M9", 337.539, 46.530], ["M9", 337.539, 52.530], ["M9", 337.539, 58.530], ["M9", 337.539, 126.530], ["M9", 337.539, 132.530], ["M9", 337.539, 138.530], ["M9", 337.539, 206.530], ["M9", 337.539, 212.530], ["M9", 337.539, 218.530], ["M9", 337.539, 286.530], ["M9", 337.539, 292.530], ["M9", 337.539, 298.530], ["M9", 377.539, 6.530], ["M9", 377.539, 12.530], ["M9", 377.539, 18.530], ["M9", 377.539, 86.530], ["M9", 377.539, 92.530], ["M9", 377.539, 98.530], ["M9", 377.539, 166.530], ["M9", 377.539, 172.530], ["M9", 377.539, 178.530], ["M9", 377.539, 246.530], ["M9", 377.539, 252.530], ["M9", 377.539, 258.530], ["M9", 377.539, 326.530], ["M9", 377.539, 332.530], ["M9", 377.539, 338.530], ["M9", 417.539, 46.530], ["M9", 417.539, 52.530], ["M9", 417.539, 58.530], ["M9", 417.539, 126.530], ["M9", 417.539, 132.530], ["M9", 417.539, 138.530], ["M9", 417.539, 206.530], ["M9", 417.539, 212.530], ["M9", 417.539, 218.530], ["M9", 417.539, 286.530], ["M9", 417.539, 292.530], ["M9", 417.539, 298.530], ["M9", 457.539, 6.530], ["M9", 457.539, 12.530], ["M9", 457.539, 18.530], ["M9", 457.539, 86.530], ["M9", 457.539, 92.530], ["M9", 457.539, 98.530], ["M9", 457.539, 166.530], ["M9", 457.539, 172.530], ["M9", 457.539, 178.530], ["M9", 457.539, 246.530], ["M9", 457.539, 252.530], ["M9", 457.539, 258.530], ["M9", 457.539, 326.530], ["M9", 457.539, 332.530], ["M9", 457.539, 338.530], ["M9", 497.539, 46.530], ["M9", 497.539, 52.530], ["M9", 497.539, 58.530], ["M9", 497.539, 126.530], ["M9", 497.539, 132.530], ["M9", 497.539, 138.530], ["M9", 497.539, 206.530], ["M9", 497.539, 212.530], ["M9", 497.539, 218.530], ["M9", 497.539, 286.530], ["M9", 497.539, 292.530], ["M9", 497.539, 298.530], ["M9", 537.539, 6.530], ["M9", 537.539, 12.530], ["M9", 537.539, 18.530], ["M9", 537.539, 86.530], ["M9", 537.539, 92.530], ["M9", 537.539, 98.530], ["M9", 537.539, 166.530], ["M9", 537.539, 172.530], ["M9", 537.539, 178.530], ["M9", 537.539, 246.530], ["M9", 537.539, 252.530], ["M9", 537.539, 258.530], ["M9", 537.539, 326.530], ["M9", 537.539, 332.530], ["M9", 537.539, 338.530], ["M9", 577.539, 46.530], ["M9", 577.539, 52.530], ["M9", 577.539, 58.530], ["M9", 577.539, 126.530], ["M9", 577.539, 132.530], ["M9", 577.539, 138.530], ["M9", 577.539, 206.530], ["M9", 577.539, 212.530], ["M9", 577.539, 218.530], ["M9", 577.539, 286.530], ["M9", 577.539, 292.530], ["M9", 577.539, 298.530], ["M9", 617.539, 6.530], ["M9", 617.539, 12.530], ["M9", 617.539, 18.530], ["M9", 617.539, 86.530], ["M9", 617.539, 92.530], ["M9", 617.539, 98.530], ["M9", 617.539, 166.530], ["M9", 617.539, 172.530], ["M9", 617.539, 178.530], ["M9", 617.539, 246.530], ["M9", 617.539, 252.530], ["M9", 617.539, 258.530], ["M9", 617.539, 326.530], ["M9", 617.539, 332.530], ["M9", 617.539, 338.530], ["M9", 657.539, 46.530], ["M9", 657.539, 52.530], ["M9", 657.539, 58.530], ["M9", 657.539, 126.530], ["M9", 657.539, 132.530], ["M9", 657.539, 138.530], ["M9", 657.539, 206.530], ["M9", 657.539, 212.530], ["M9", 657.539, 218.530], ["M9", 657.539, 286.530], ["M9", 657.539, 292.530], ["M9", 657.539, 298.530], ["M9", 697.539, 6.530], ["M9", 697.539, 12.530], ["M9", 697.539, 18.530], ["M9", 697.539, 86.530], ["M9", 697.539, 92.530], ["M9", 697.539, 98.530], ["M9", 697.539, 166.530], ["M9", 697.539, 172.530], ["M9", 697.539, 178.530], ["M9", 697.539, 246.530], ["M9", 697.539, 252.530], ["M9", 697.539, 258.530], ["M9", 697.539, 326.530], ["M9", 697.539, 332.530], ["M9", 697.539, 338.530], ["M9", 737.539, 46.530], ["M9", 737.539, 52.530], ["M9", 737.539, 58.530], ["M9", 737.539, 126.530], ["M9", 737.539, 132.530], ["M9", 737.539, 138.530], ["M9", 737.539, 206.530], ["M9", 737.539, 212.530], ["M9", 737.539, 218.530], ["M9", 737.539, 286.530], ["M9", 737.539, 292.530], ["M9", 737.539, 298.530], ["M9", 777.539, 6.530], ["M9", 777.539, 12.530], ["M9", 777.539, 18.530], ["M9", 777.539, 86.530], ["M9", 777.539, 92.530], ["M9", 777.539, 98.530], ["M9", 777.539, 166.530], ["M9", 777.539, 172.530], ["M9", 777.539, 178.530], ["M9", 777.539, 246.530], ["M9", 777.539, 252.530], ["M9", 777.539, 258.530], ["M9", 777.539, 326.530], ["M9", 777.539, 332.530], ["M9", 777.539, 338.530], ["M9", 817.539, 46.530], ["M9", 817.539, 52.530], ["M9", 817.539, 58.530], ["M9", 817.539, 126.530], ["M9", 817.539, 132.530], ["M9", 817.539, 138.530], ["M9", 817.539, 206.530], ["M9", 817.539, 212.530], ["M9", 817.539, 218.530], ["M9", 817.539, 286.530], ["M9", 817.539, 292.530], ["M9", 817.539, 298.530], ["M9", 857.539, 6.530], ["M9", 857.539, 12.530], ["M9", 857.539, 18.530], ["M9", 857.539, 86.530], ["M9", 857.539, 92.530], ["M9", 857.539, 98.530], ["M9", 857.539, 166.530], ["M9", 857.539, 172.530], ["M9", 857.539, 178.530], ["M9", 857.539, 246.530], ["M9", 857.539, 252.530], ["M9", 857.539, 258.530], ["M9", 857.539, 326.530], ["M9", 857.539, 332.530], ["M9", 857.539, 338.530]]

# Feed points of the llc_slice bumps, 40 um pitch, written by flow/top/bumps.tcl
[power]
sources.VDD = [["M9", 9.539, 6.530], ["M9", 9.539, 12.530], ["M9", 9.539, 18.530], ["M9", 16.206, 6.530], ["M9", 16.206, 12.530], ["M9", 16.206, 18.530], ["M9", 9.539, 86.530], ["M9", 9.539, 92.530], ["M9", 9.539, 98.530], ["M9", 16.206, 86.530], ["M9", 16.206, 92.530], ["M9", 16.206, 98.530], ["M9", 9.539, 166.530], ["M9", 9.539, 172.530], ["M9", 9.539, 178.530], ["M9", 16.206, 166.530], ["M9", 16.206, 172.530], ["M9", 16.206, 178.530], ["M9", 9.539, 246.530], ["M9", 9.539, 252.530], ["M9", 9.539, 258.530], ["M9", 16.206, 246.530], ["M9", 16.206, 252.530], ["M9", 16.206, 258.530], ["M9", 9.539, 326.530], ["M9", 9.539, 332.530], ["M9", 9.539, 338.530], ["M9", 16.206, 326.530], ["M9", 16.206, 332.530], ["M9", 16.206, 338.530], ["M9", 49.541, 46.530], ["M9", 49.541, 52.530], ["M9", 49.541, 58.530], ["M9", 56.208, 46.530], ["M9", 56.208, 52.530], ["M9", 56.208, 58.530], ["M9", 49.541, 126.530], ["M9", 49.541, 132.530], ["M9", 49.541, 138.530], ["M9", 56.208, 126.530], ["M9", 56.208, 132.530], ["M9", 56.208, 138.530], ["M9", 49.541, 206.530], ["M9", 49.541, 212.530], ["M9", 49.541, 218.530], ["M9", 56.208, 206.530], ["M9", 56.208, 212.530], ["M9", 56.208, 218.530], ["M9", 49.541, 286.530], ["M9", 49.541, 292.530], ["M9", 49.541, 298.530], ["M9", 56.208, 286.530], ["M9", 56.208, 292.530], ["M9", 56.208, 298.530], ["M9", 89.543, 6.530], ["M9", 89.543, 12.530], ["M9", 89.543, 18.530], ["M9", 96.210, 6.530], ["M9", 96.210, 12.530], ["M9", 96.210, 18.530], ["M9", 89.543, 86.530], ["M9", 89.543, 92.530], ["M9", 89.543, 98.530], ["M9", 96.210, 86.530], ["M9", 96.210, 92.530], ["M9", 96.210, 98.530], ["M9", 89.543, 166.530], ["M9", 89.543, 172.530], ["M9", 89.543, 178.530], ["M9", 96.210, 166.530], ["M9", 96.210, 172.530], ["M9", 96.210, 178.530], ["M9", 89.543, 246.530], ["M9", 89.543, 252.530], ["M9", 89.543, 258.530], ["M9", 96.210, 246.530], ["M9", 96.210, 252.530], ["M9", 96.210, 258.530], ["M9", 89.543, 326.530], ["M9", 89.543, 332.530], ["M9", 89.543, 338.530], ["M9", 96.210, 326.530], ["M9", 96.210, 332.530], ["M9", 96.210, 338.530], ["M9", 129.545, 46.530], ["M9", 129.545, 52.530], ["M9", 129.545, 58.530], ["M9", 136.212, 46.530], ["M9", 136.212, 52.530], ["M9", 136.212, 58.530], ["M9", 129.545, 126.530], ["M9", 129.545, 132.530], ["M9", 129.545, 138.530], ["M9", 136.212, 126.530], ["M9", 136.212, 132.530], ["M9", 136.212, 138.530], ["M9", 129.545, 206.530], ["M9", 129.545, 212.530], ["M9", 129.545, 218.530], ["M9", 136.212, 206.530], ["M9", 136.212, 212.530], ["M9", 136.212, 218.530], ["M9", 129.545, 286.530], ["M9", 129.545, 292.530], ["M9", 129.545, 298.530], ["M9", 136.212, 286.530], ["M9", 136.212, 292.530], ["M9", 136.212, 298.530], ["M9", 169.547, 6.530], ["M9", 169.547, 12.530], ["M9", 169.547, 18.530], ["M9", 176.214, 6.530], ["M9", 176.214, 12.530], ["M9", 176.214, 18.530], ["M9", 169.547, 86.530], ["M9", 169.547, 92.530], ["M9", 169.547, 98.530], ["M9", 176.214, 86.530], ["M9", 176.214, 92.530], ["M9", 176.214, 98.530], ["M9", 169.547, 166.530], ["M9", 169.547, 172.530], ["M9", 169.547, 178.530], ["M9", 176.214, 166.530], ["M9", 176.214, 172.530], ["M9", 176.214, 178.530], ["M9", 169.547, 246.530], ["M9", 169.547, 252.530], ["M9", 169.547, 258.530], ["M9", 176.214, 246.530], ["M9", 176.214, 252.530], ["M9", 176.214, 258.530], ["M9", 169.547, 326.530], ["M9", 169.547, 332.530], ["M9", 169.547, 338.530], ["M9", 176.214, 326.530], ["M9", 176.214, 332.530], ["M9", 176.214, 338.530], ["M9", 209.549, 46.530], ["M9", 209.549, 52.530], ["M9", 209.549, 58.530], ["M9", 216.216, 46.530], ["M9", 216.216, 52.530], ["M9", 216.216, 58.530], ["M9", 209.549, 126.530], ["M9", 209.549, 132.530], ["M9", 209.549, 138.530], ["M9", 216.216, 126.530], ["M9", 216.216, 132.530], ["M9", 216.216, 138.530], ["M9", 209.549, 206.530], ["M9", 209.549, 212.530], ["M9", 209.549, 218.530], ["M9", 216.216, 206.530], ["M9", 216.216, 212.530], ["M9", 216.216, 218.530], ["M9", 209.549, 286.530], ["M9", 209.549, 292.530], ["M9", 209.549, 298.530], ["M9", 216.216, 286.530], ["M9", 216.216, 292.530], ["M9", 216.216, 298.530], ["M9", 249.551, 6.530], ["M9", 249.551, 12.530], ["M9", 249.551, 18.530], ["M9", 256.218, 6.530], ["M9", 256.218, 12.530], ["M9", 256.218, 18.530], ["M9", 249.551, 86.530], ["M9", 249.551, 92.530], ["M9", 249.551, 98.530], ["M9", 256.218, 86.530], ["M9", 256.218, 92.530], ["M9", 256.218, 98.530], ["M9", 249.551, 166.530], ["M9", 249.551, 172.530], ["M9", 249.551, 178.530], ["M9", 256.218, 166.530], ["M9", 256.218, 172.530], ["M9", 256.218, 178.530], ["M9", 249.551, 246.530], ["M9", 249.551, 252.530], ["M9", 249.551, 258.530], ["M9", 256.218, 246.530], ["M9", 256.218, 252.530], ["M9", 256.218, 258.530], ["M9", 249.551, 326.530], ["M9", 249.551, 332.530], ["M9", 249.551, 338.530], ["M9", 256.218, 326.530], ["M9", 256.218, 332.530], ["M9", 256.218, 338.530], ["M9", 289.553, 46.530], ["M9", 289.553, 52.530], ["M9", 289.553, 58.530], ["M9", 296.220, 46.530], ["M9", 296.220, 52.530], ["M9", 296.220, 58.530], ["M9", 289.553, 126.530], ["M9", 289.553, 132.530], ["M9", 289.553, 138.530], ["M9", 296.220, 126.530], ["M9", 296.220, 132.530], ["M9", 296.220, 138.530], ["M9", 289.553, 206.530], ["M9", 289.553, 212.530], ["M9", 289.553, 218.530], ["M9", 296.220, 206.530], ["M9", 296.220, 212.530], ["M9", 296.220, 218.530], ["M9", 289.553, 286.530], ["M9", 289.553, 292.530], ["M9", 289.553, 298.530], ["M9", 296.220, 286.530], ["M9", 296.220, 292.530], ["M9", 296.220, 298.530], ["M9", 329.555, 6.530], ["M9", 329.555, 12.530], ["M9", 329.555, 18.530], ["M9", 336.222, 6.530], ["M9", 336.222, 12.530], ["M9", 336.222, 18.530], ["M9", 329.555, 86.530], ["M9", 329.555, 92.530], ["M9", 329.555, 98.530], ["M9", 336.222, 86.530], ["M9", 336.222, 92.530], ["M9", 336.222, 98.530], ["M9", 329.555, 166.530], ["M9", 329.555, 172.530], ["M9", 329.555, 178.530], ["M9", 336.222, 166.530], ["M9", 336.222, 172.530], ["M9", 336.222, 178.530], ["M9", 329.555, 246.530], ["M9", 329.555, 252.530], ["M9", 329.555, 258.530], ["M9", 336.222, 246.530], ["M9", 336.222, 252.530], ["M9", 336.222, 258.530], ["M9", 329.555, 326.530], ["M9", 329.555, 332.530], ["M9", 329.555, 338.530], ["M9", 336.222, 326.530], ["M9", 336.222, 332.530], ["M9", 336.222, 338.530], ["M9", 369.557, 46.530], ["M9", 369.557, 52.530], ["M9", 369.557, 58.530], ["M9", 376.224, 46.530], ["M9", 376.224, 52.530], ["M9", 376.224, 58.530], ["M9", 369.557, 126.530], ["M9", 369.557, 132.530], ["M9", 369.557, 138.530], ["M9", 376.224, 126.530], ["M9", 376.224, 132.530], ["M9", 376.224, 138.530], ["M9", 369.557, 206.530], ["M9", 369.557, 212.530], ["M9", 369.557, 218.530], ["M9", 376.224, 206.530], ["M9", 376.224, 212.530], ["M9", 376.224, 218.530], ["M9", 369.557, 286.530], ["M9", 369.557, 292.530], ["M9", 369.557, 298.530], ["M9", 376.224, 286.530], ["M9", 376.224, 292.530], ["M9", 376.224, 298.530], ["M9", 409.559, 6.530], ["M9", 409.559, 12.530], ["M9", 409.559, 18.530], ["M9", 416.226, 6.530], ["M9", 416.226, 12.530], ["M9", 416.226, 18.530], ["M9", 409.559, 86.530], ["M9", 409.559, 92.530], ["M9", 409.559, 98.530], ["M9", 416.226, 86.530], ["M9", 416.226, 92.530], ["M9", 416.226, 98.530], ["M9", 409.559, 166.530], ["M9", 409.559, 172.530], ["M9", 409.559, 178.530], ["M9", 416.226, 166.530], ["M9", 416.226, 172.530], ["M9", 416.226, 178.530], ["M9", 409.559, 246.530], ["M9", 409.559, 252.530], ["M9", 409.559, 258.530], ["M9", 416.226, 246.530], ["M9", 416.226, 252.530], ["M9", 416.226, 258.530], ["M9", 409.559, 326.530], ["M9", 409.559, 332.530], ["M9", 409.559, 338.530], ["M9", 416.226, 326.530], ["M9", 416.226, 332.530], ["M9", 416.226, 338.530], ["M9", 449.561, 46.530], ["M9", 449.561, 52.530], ["M9", 449.561, 58.530], ["M9", 456.228, 46.530], ["M9", 456.228, 52.530], ["M9", 456.228, 58.530], ["M9", 449.561, 126.530], ["M9", 449.561, 132.530], ["M9", 449.561, 138.530], ["M9", 456.228, 126.530], ["M9", 456.228, 132.530], ["M9", 456.228, 138.530], ["M9", 449.561, 206.530], ["M9", 449.561, 212.530], ["M9", 449.561, 218.530], ["M9", 456.228, 206.530], ["M9", 456.228, 212.530], ["M9", 456.228, 218.530], ["M9", 449.561, 286.530], ["M9", 449.561, 292.530], ["M9", 449.561, 298.530], ["M9", 456.228, 286.530], ["M9", 456.228, 292.530], ["M9", 456.228, 298.530], ["M9", 489.563, 6.530], ["M9", 489.563, 12.530], ["M9", 489.563, 18.530], ["M9", 496.230, 6.530], ["M9", 496.230, 12.530], ["M9", 496.230, 18.530], ["M9", 489.563, 86.530], ["M9", 489.563, 92.530], ["M9", 489.563, 98.530], ["M9", 496.230, 86.530], ["M9", 496.230, 92.530], ["M9", 496.230, 98.530], ["M9", 489.563, 166.530], ["M9", 489.563, 172.530], ["M9", 489.563, 178.530], ["M9", 496.230, 166.530], ["M9", 496.230, 172.530], ["M9", 496.230, 178.530], ["M9", 489.563, 246.530], ["M9", 489.563, 252.530], ["M9", 489.563, 258.530], ["M9", 496.230, 246.530], ["M9", 496.230, 252.530], ["M9", 496.230, 258.530], ["M9", 489.563, 326.530], ["M9", 489.563, 332.530], ["M9", 489.563, 338.530], ["M9", 496.230, 326.530], ["M9", 496.230, 332.530], ["M9", 496.230, 338.530], ["M9", 529.565, 46.530], ["M9", 529.565, 52.530], ["M9", 529.565, 58.530], ["M9", 536.232, 46.530], ["M9", 536.232, 52.530], ["M9", 536.232, 58.530], ["M9", 529.565, 126.530], ["M9", 529.565, 132.530], ["M9", 529.565, 138.530], ["M9", 536.232, 126.530], ["M9", 536.232, 132.530], ["M9", 536.232, 138.530], ["M9", 529.565, 206.530], ["M9", 529.565, 212.530], ["M9", 529.565, 218.530], ["M9", 536.232, 206.530], ["M9", 536.232, 212.530], ["M9", 536.232, 218.530], ["M9", 529.565, 286.530], ["M9", 529.565, 292.530], ["M9", 529.565, 298.530], ["M9", 536.232, 286.530], ["M9", 536.232, 292.530], ["M9", 536.232, 298.530], ["M9", 569.567, 6.530], ["M9", 569.567, 12.530], ["M9", 569.567, 18.530], ["M9", 576.234, 6.530], ["M9", 576.234, 12.530], ["M9", 576.234, 18.530], ["M9", 569.567, 86.530], ["M9", 569.567, 92.530], ["M9", 569.567, 98.530], ["M9", 576.234, 86.530], ["M9", 576.234, 92.530], ["M9", 576.234, 98.530], ["M9", 569.567, 166.530], ["M9", 569.567, 172.530], ["M9", 569.567, 178.530], ["M9", 576.234, 166.530], ["M9", 576.234, 172.530], ["M9", 576.234, 178.530], ["M9", 569.567, 246.530], ["M9", 569.567, 252.530], ["M9", 569.567, 258.530], ["M9", 576.234, 246.530], ["M9", 576.234, 252.530], ["M9", 576.234, 258.530], ["M9", 569.567, 326.530], ["M9", 569.567, 332.530], ["M9", 569.567, 338.530], ["M9", 576.234, 326.530], ["M9", 576.234, 332.530], ["M9", 576.234, 338.530], ["M9", 609.569, 46.530], ["M9", 609.569, 52.530], ["M9", 609.569, 58.530], ["M9", 616.236, 46.530], ["M9", 616.236, 52.530], ["M9", 616.236, 58.530], ["M9", 609.569, 126.530], ["M9", 609.569, 132.530], ["M9", 609.569, 138.530], ["M9", 616.236, 126.530], ["M9", 616.236, 132.530], ["M9", 616.236, 138.530], ["M9", 609.569, 206.530], ["M9", 609.569, 212.530], ["M9", 609.569, 218.530], ["M9", 616.236, 206.530], ["M9", 616.236, 212.530], ["M9", 616.236, 218.530], ["M9", 609.569, 286.530], ["M9", 609.569, 292.530], ["M9", 609.569, 298.530], ["M9", 616.236, 286.530], ["M9", 616.236, 292.530], ["M9", 616.236, 298.530], ["M9", 649.571, 6.530], ["M9", 649.571, 12.530], ["M9", 649.571, 18.530], ["M9", 656.238, 6.530], ["M9", 656.238, 12.530], ["M9", 656.238, 18.530], ["M9", 649.571, 86.530], ["M9", 649.571, 92.530], ["M9", 649.571, 98.530], ["M9", 656.238, 86.530], ["M9", 656.238, 92.530], ["M9", 656.238, 98.530], ["M9", 649.571, 166.530], ["M9", 649.571, 172.530], ["M9", 649.571, 178.530], ["M9", 656.238, 166.530], ["M9", 656.238, 172.530], ["M9", 656.238, 178.530], ["M9", 649.571, 246.530], ["M9", 649.571, 252.530], ["M9", 649.571, 258.530], ["M9", 656.238, 246.530], ["M9", 656.238, 252.530], ["M9", 656.238, 258.530], ["M9", 649.571, 326.530], ["M9", 649.571, 332.530], ["M9", 649.571, 338.530], ["M9", 656.238, 326.530], ["M9", 656.238, 332.530], ["M9", 656.238, 338.530], ["M9", 689.573, 46.530], ["M9", 689.573, 52.530], ["M9", 689.573, 58.530], ["M9", 696.240, 46.530], ["M9", 696.240, 52.530], ["M9", 696.240, 58.530], ["M9", 689.573, 126.530], ["M9", 689.573, 132.530], ["M9", 689.573, 138.530], ["M9", 696.240, 126.530], ["M9", 696.240, 132.530], ["M9", 696.240, 138.530], ["M9", 689.573, 206.530], ["M9", 689.573, 212.530], ["M9", 689.573, 218.530], ["M9", 696.240, 206.530], ["M9", 696.240, 212.530], ["M9", 696.240, 218.530], ["M9", 689.573, 286.530], ["M9", 689.573, 292.530], ["M9", 689.573, 298.530], ["M9", 696.240, 286.530], ["M9", 696.240, 292.530], ["M9", 696.240, 298.530], ["M9", 729.575, 6.530], ["M9", 729.575, 12.530], ["M9", 729.575, 18.530], ["M9", 736.242, 6.530], ["M9", 736.242, 12.530], ["M9", 736.242, 18.530], ["M9", 729.575, 86.530], ["M9", 729.575, 92.530], ["M9", 729.575, 98.530], ["M9", 736.242, 86.530], ["M9", 736.242, 92.530], ["M9", 736.242, 98.530], ["M9", 729.575, 166.530], ["M9", 729.575, 172.530], ["M9", 729.575, 178.530], ["M9", 736.242, 166.530], ["M9", 736.242, 172.530], ["M9", 736.242, 178.530], ["M9", 729.575, 246.530], ["M9", 729.575, 252.530], ["M9", 729.575, 258.530], ["M9", 736.242, 246.530], ["M9", 736.242, 252.530], ["M9", 736.242, 258.530], ["M9", 729.575, 326.530], ["M9", 729.575, 332.530], ["M9", 729.575, 338.530], ["M9", 736.242, 326.530], ["M9", 736.242, 332.530], ["M9", 736.242, 338.530], ["M9", 769.577, 46.530], ["M9", 769.577, 52.530], ["M9", 769.577, 58.530], ["M9", 776.244, 46.530], ["M9", 776.244, 52.530], ["M9", 776.244, 58.530], ["M9", 769.577, 126.530], ["M9", 769.577, 132.530], ["M9", 769.577, 138.530], ["M9", 776.244, 126.530], ["M9", 776.244, 132.530], ["M9", 776.244, 138.530], ["M9", 769.577, 206.530], ["M9", 769.577, 212.530], ["M9", 769.577, 218.530], ["M9", 776.244, 206.530], ["M9", 776.244, 212.530], ["M9", 776.244, 218.530], ["M9", 769.577, 286.530], ["M9", 769.577, 292.530], ["M9", 769.577, 298.530], ["M9", 776.244, 286.530], ["M9", 776.244, 292.530], ["M9", 776.244, 298.530], ["M9", 809.579, 6.530], ["M9", 809.579, 12.530], ["M9", 809.579, 18.530], ["M9", 816.246, 6.530], ["M9", 816.246, 12.530], ["M9", 816.246, 18.530], ["M9", 809.579, 86.530], ["M9", 809.579, 92.530], ["M9", 809.579, 98.530], ["M9", 816.246, 86.530], ["M9", 816.246, 92.530], ["M9", 816.246, 98.530], ["M9", 809.579, 166.530], ["M9", 809.579, 172.530], ["M9", 809.579, 178.530], ["M9", 816.246, 166.530], ["M9", 816.246, 172.530], ["M9", 816.246, 178.530], ["M9", 809.579, 246.530], ["M9", 809.579, 252.530], ["M9", 809.579, 258.530], ["M9", 816.246, 246.530], ["M9", 816.246, 252.530], ["M9", 816.246, 258.530], ["M9", 809.579, 326.530], ["M9", 809.579, 332.530], ["M9", 809.579, 338.530], ["M9", 816.246, 326.530], ["M9", 816.246, 332.530], ["M9", 816.246, 338.530], ["M9", 849.581, 46.530], ["M9", 849.581, 52.530], ["M9", 849.581, 58.530], ["M9", 856.248, 46.530], ["M9", 856.248, 52.530], ["M9", 856.248, 58.530], ["M9", 849.581, 126.530], ["M9", 849.581, 132.530], ["M9", 849.581, 138.530], ["M9", 856.248, 126.530], ["M9", 856.248, 132.530], ["M9", 856.248, 138.530], ["M9", 849.581, 206.530], ["M9", 849.581, 212.530], ["M9", 849.581, 218.530], ["M9", 856.248, 206.530], ["M9", 856.248, 212.530], ["M9", 856.248, 218.530], ["M9", 849.581, 286.530], ["M9", 849.581, 292.530], ["M9", 849.581, 298.530], ["M9", 856.248, 286.530], ["M9", 856.248, 292.530], ["M9", 856.248, 298.530]]
sources.VSS = [["M9", 12.872, 46.530], ["M9", 12.872, 52.530], ["M9", 12.872, 58.530], ["M9", 19.539, 46.530], ["M9", 19.539, 52.530], ["M9", 19.539, 58.530], ["M9", 12.872, 126.530], ["M9", 12.872, 132.530], ["M9", 12.872, 138.530], ["M9", 19.539, 126.530], ["M9", 19.539, 132.530], ["M9", 19.539, 138.530], ["M9", 12.872, 206.530], ["M9", 12.872, 212.530], ["M9", 12.872, 218.530], ["M9", 19.539, 206.530], ["M9", 19.539, 212.530], ["M9", 19.539, 218.530], ["M9", 12.872, 286.530], ["M9", 12.872, 292.530], ["M9", 12.872, 298.530], ["M9", 19.539, 286.530], ["M9", 19.539, 292.530], ["M9", 19.539, 298.530], ["M9", 46.207, 6.530], ["M9", 46.207, 12.530], ["M9", 46.207, 18.530], ["M9", 52.874, 6.530], ["M9", 52.874, 12.530], ["M9", 52.874, 18.530], ["M9", 59.541, 6.530], ["M9", 59.541, 12.530], ["M9", 59.541, 18.530], ["M9", 46.207, 86.530], ["M9", 46.207, 92.530], ["M9", 46.207, 98.530], ["M9", 52.874, 86.530], ["M9", 52.874, 92.530], ["M9", 52.874, 98.530], ["M9", 59.541, 86.530], ["M9", 59.541, 92.530], ["M9", 59.541, 98.530], ["M9", 46.207, 166.530], ["M9", 46.207, 172.530], ["M9", 46.207, 178.530], ["M9", 52.874, 166.530], ["M9", 52.874, 172.530], ["M9", 52.874, 178.530], ["M9", 59.541, 166.530], ["M9", 59.541, 172.530], ["M9", 59.541, 178.530], ["M9", 46.207, 246.530], ["M9", 46.207, 252.530], ["M9", 46.207, 258.530], ["M9", 52.874, 246.530], ["M9", 52.874, 252.530], ["M9", 52.874, 258.530], ["M9", 59.541, 246.530], ["M9", 59.541, 252.530], ["M9", 59.541, 258.530], ["M9", 46.207, 326.530], ["M9", 46.207, 332.530], ["M9", 46.207, 338.530], ["M9", 52.874, 326.530], ["M9", 52.874, 332.530], ["M9", 52.874, 338.530], ["M9", 59.541, 326.530], ["M9", 59.541, 332.530], ["M9", 59.541, 338.530], ["M9", 86.209, 46.530], ["M9", 86.209, 52.530], ["M9", 86.209, 58.530], ["M9", 92.876, 46.530], ["M9", 92.876, 52.530], ["M9", 92.876, 58.530], ["M9", 99.543, 46.530], ["M9", 99.543, 52.530], ["M9", 99.543, 58.530], ["M9", 86.209, 126.530], ["M9", 86.209, 132.530], ["M9", 86.209, 138.530], ["M9", 92.876, 126.530], ["M9", 92.876, 132.530], ["M9", 92.876, 138.530], ["M9", 99.543, 126.530], ["M9", 99.543, 132.530], ["M9", 99.543, 138.530], ["M9", 86.209, 206.530], ["M9", 86.209, 212.530], ["M9", 86.209, 218.530], ["M9", 92.876, 206.530], ["M9", 92.876, 212.530], ["M9", 92.876, 218.530], ["M9", 99.543, 206.530], ["M9", 99.543, 212.530], ["M9", 99.543, 218.530], ["M9", 86.209, 286.530], ["M9", 86.209, 292.530], ["M9", 86.209, 298.530], ["M9", 92.876, 286.530], ["M9", 92.876, 292.530], ["M9", 92.876, 298.530], ["M9", 99.543, 286.530], ["M9", 99.543, 292.530], ["M9", 99.543, 298.530], ["M9", 126.211, 6.530], ["M9", 126.211, 12.530], ["M9", 126.211, 18.530], ["M9", 132.878, 6.530], ["M9", 132.878, 12.530], ["M9", 132.878, 18.530], ["M9", 139.545, 6.530], ["M9", 139.545, 12.530], ["M9", 139.545, 18.530], ["M9", 126.211, 86.530], ["M9", 126.211, 92.530], ["M9", 126.211, 98.530], ["M9", 132.878, 86.530], ["M9", 132.878, 92.530], ["M9", 132.878, 98.530], ["M9", 139.545, 86.530], ["M9", 139.545, 92.530], ["M9", 139.545, 98.530], ["M9", 126.211, 166.530], ["M9", 126.211, 172.530], ["M9", 126.211, 178.530], ["M9", 132.878, 166.530], ["M9", 132.878, 172.530], ["M9", 132.878, 178.530], ["M9", 139.545, 166.530], ["M9", 139.545, 172.530], ["M9", 139.545, 178.530], ["M9", 126.211, 246.530], ["M9", 126.211, 252.530], ["M9", 126.211, 258.530], ["M9", 132.878, 246.530], ["M9", 132.878, 252.530], ["M9", 132.878, 258.530], ["M9", 139.545, 246.530], ["M9", 139.545, 252.530], ["M9", 139.545, 258.530], ["M9", 126.211, 326.530], ["M9", 126.211, 332.530], ["M9", 126.211, 338.530], ["M9", 132.878, 326.530], ["M9", 132.878, 332.530], ["M9", 132.878, 338.530], ["M9", 139.545, 326.530], ["M9", 139.545, 332.530], ["M9", 139.545, 338.530], ["M9", 166.213, 46.530], ["M9", 166.213, 52.530], ["M9", 166.213, 58.530], ["M9", 172.880, 46.530], ["M9", 172.880, 52.530], ["M9", 172.880, 58.530], ["M9", 179.547, 46.530], ["M9", 179.547, 52.530], ["M9", 179.547, 58.530], ["M9", 166.213, 126.530], ["M9", 166.213, 132.530], ["M9", 166.213, 138.530], ["M9", 172.880, 126.530], ["M9", 172.880, 132.530], ["M9", 172.880, 138.530], ["M9", 179.547, 126.530], ["M9", 179.547, 132.530], ["M9", 179.547, 138.530], ["M9", 166.213, 206.530], ["M9", 166.213, 212.530], ["M9", 166.213, 218.530], ["M9", 172.880, 206.530], ["M9", 172.880, 212.530], ["M9", 172.880, 218.530], ["M9", 179.547, 206.530], ["M9", 179.547, 212.530], ["M9", 179.547, 218.530], ["M9", 166.213, 286.530], ["M9", 166.213, 292.530], ["M9", 166.213, 298.530], ["M9", 172.880, 286.530], ["M9", 172.880, 292.530], ["M9", 172.880, 298.530], ["M9", 179.547, 286.530], ["M9", 179.547, 292.530], ["M9", 179.547, 298.530], ["M9", 206.215, 6.530], ["M9", 206.215, 12.530], ["M9", 206.215, 18.530], ["M9", 212.882, 6.530], ["M9", 212.882, 12.530], ["M9", 212.882, 18.530], ["M9", 219.549, 6.530], ["M9", 219.549, 12.530], ["M9", 219.549, 18.530], ["M9", 206.215, 86.530], ["M9", 206.215, 92.530], ["M9", 206.215, 98.530], ["M9", 212.882, 86.530], ["M9", 212.882, 92.530], ["M9", 212.882, 98.530], ["M9", 219.549, 86.530], ["M9", 219.549, 92.530], ["M9", 219.549, 98.530], ["M9", 206.215, 166.530], ["M9", 206.215, 172.530], ["M9", 206.215, 178.530], ["M9", 212.882, 166.530], ["M9", 212.882, 172.530], ["M9", 212.882, 178.530], ["M9", 219.549, 166.530], ["M9", 219.549, 172.530], ["M9", 219.549, 178.530], ["M9", 206.215, 246.530], ["M9", 206.215, 252.530], ["M9", 206.215, 258.530], ["M9", 212.882, 246.530], ["M9", 212.882, 252.530], ["M9", 212.882, 258.530], ["M9", 219.549, 246.530], ["M9", 219.549, 252.530], ["M9", 219.549, 258.530], ["M9", 206.215, 326.530], ["M9", 206.215, 332.530], ["M9", 206.215, 338.530], ["M9", 212.882, 326.530], ["M9", 212.882, 332.530], ["M9", 212.882, 338.530], ["M9", 219.549, 326.530], ["M9", 219.549, 332.530], ["M9", 219.549, 338.530], ["M9", 246.217, 46.530], ["M9", 246.217, 52.530], ["M9", 246.217, 58.530], ["M9", 252.884, 46.530], ["M9", 252.884, 52.530], ["M9", 252.884, 58.530], ["M9", 259.551, 46.530], ["M9", 259.551, 52.530], ["M9", 259.551, 58.530], ["M9", 246.217, 126.530], ["M9", 246.217, 132.530], ["M9", 246.217, 138.530], ["M9", 252.884, 126.530], ["M9", 252.884, 132.530], ["M9", 252.884, 138.530], ["M9", 259.551, 126.530], ["M9", 259.551, 132.530], ["M9", 259.551, 138.530], ["M9", 246.217, 206.530], ["M9", 246.217, 212.530], ["M9", 246.217, 218.530], ["M9", 252.884, 206.530], ["M9", 252.884, 212.530], ["M9", 252.884, 218.530], ["M9", 259.551, 206.530], ["M9", 259.551, 212.530], ["M9", 259.551, 218.530], ["M9", 246.217, 286.530], ["M9", 246.217, 292.530], ["M9", 246.217, 298.530], ["M9", 252.884, 286.530], ["M9", 252.884, 292.530], ["M9", 252.884, 298.530], ["M9", 259.551, 286.530], ["M9", 259.551, 292.530], ["M9", 259.551, 298.530], ["M9", 286.219, 6.530], ["M9", 286.219, 12.530], ["M9", 286.219, 18.530], ["M9", 292.886, 6.530], ["M9", 292.886, 12.530], ["M9", 292.886, 18.530], ["M9", 299.553, 6.530], ["M9", 299.553, 12.530], ["M9", 299.553, 18.530], ["M9", 286.219, 86.530], ["M9", 286.219, 92.530], ["M9", 286.219, 98.530], ["M9", 292.886, 86.530], ["M9", 292.886, 92.530], ["M9", 292.886, 98.530], ["M9", 299.553, 86.530], ["M9", 299.553, 92.530], ["M9", 299.553, 98.530], ["M9", 286.219, 166.530], ["M9", 286.219, 172.530], ["M9", 286.219, 178.530], ["M9", 292.886, 166.530], ["M9", 292.886, 172.530], ["M9", 292.886, 178.530], ["M9", 299.553, 166.530], ["M9", 299.553, 172.530], ["M9", 299.553, 178.530], ["M9", 286.219, 246.530], ["M9", 286.219, 252.530], ["M9", 286.219, 258.530], ["M9", 292.886, 246.530], ["M9", 292.886, 252.530], ["M9", 292.886, 258.530], ["M9", 299.553, 246.530], ["M9", 299.553, 252.530], ["M9", 299.553, 258.530], ["M9", 286.219, 326.530], ["M9", 286.219, 332.530], ["M9", 286.219, 338.530], ["M9", 292.886, 326.530], ["M9", 292.886, 332.530], ["M9", 292.886, 338.530], ["M9", 299.553, 326.530], ["M9", 299.553, 332.530], ["M9", 299.553, 338.530], ["M9", 326.221, 46.530], ["M9", 326.221, 52.530], ["M9", 326.221, 58.530], ["M9", 332.888, 46.530], ["M9", 332.888, 52.530], ["M9", 332.888, 58.530], ["M9", 339.555, 46.530], ["M9", 339.555, 52.530], ["M9", 339.555, 58.530], ["M9", 326.221, 126.530], ["M9", 326.221, 132.530], ["M9", 326.221, 138.530], ["M9", 332.888, 126.530], ["M9", 332.888, 132.530], ["M9", 332.888, 138.530], ["M9", 339.555, 126.530], ["M9", 339.555, 132.530], ["M9", 339.555, 138.530], ["M9", 326.221, 206.530], ["M9", 326.221, 212.530], ["M9", 326.221, 218.530], ["M9", 332.888, 206.530], ["M9", 332.888, 212.530], ["M9", 332.888, 218.530], ["M9", 339.555, 206.530], ["M9", 339.555, 212.530], ["M9", 339.555, 218.530], ["M9", 326.221, 286.530], ["M9", 326.221, 292.530], ["M9", 326.221, 298.530], ["M9", 332.888, 286.530], ["M9", 332.888, 292.530], ["M9", 332.888, 298.530], ["M9", 339.555, 286.530], ["M9", 339.555, 292.530], ["M9", 339.555, 298.530], ["M9", 366.223, 6.530], ["M9", 366.223, 12.530], ["M9", 366.223, 18.530], ["M9", 372.890, 6.530], ["M9", 372.890, 12.530], ["M9", 372.890, 18.530], ["M9", 379.557, 6.530], ["M9", 379.557, 12.530], ["M9", 379.557, 18.530], ["M9", 366.223, 86.530], ["M9", 366.223, 92.530], ["M9", 366.223, 98.530], ["M9", 372.890, 86.530], ["M9", 372.890, 92.530], ["M9", 372.890, 98.530], ["M9", 379.557, 86.530], ["M9", 379.557, 92.530], ["M9", 379.557, 98.530], ["M9", 366.223, 166.530], ["M9", 366.223, 172.530], ["M9", 366.223, 178.530], ["M9", 372.890, 166.530], ["M9", 372.890, 172.530], ["M9", 372.890, 178.530], ["M9", 379.557, 166.530], ["M9", 379.557, 172.530], ["M9", 379.557, 178.530], ["M9", 366.223, 246.530], ["M9", 366.223, 252.530], ["M9", 366.223, 258.530], ["M9", 372.890, 246.530], ["M9", 372.890, 252.530], ["M9", 372.890, 258.530], ["M9", 379.557, 246.530], ["M9", 379.557, 252.530], ["M9", 379.557, 258.530], ["M9", 366.223, 326.530], ["M9", 366.223, 332.530], ["M9", 366.223, 338.530], ["M9", 372.890, 326.530], ["M9", 372.890, 332.530], ["M9", 372.890, 338.530], ["M9", 379.557, 326.530], ["M9", 379.557, 332.530], ["M9", 379.557, 338.530], ["M9", 406.225, 46.530], ["M9", 406.225, 52.530], ["M9", 406.225, 58.530], ["M9", 412.892, 46.530], ["M9", 412.892, 52.530], ["M9", 412.892, 58.530], ["M9", 419.559, 46.530], ["M9", 419.559, 52.530], ["M9", 419.559, 58.530], ["M9", 406.225, 126.530], ["M9", 406.225, 132.530], ["M9", 406.225, 138.530], ["M9", 412.892, 126.530], ["M9", 412.892, 132.530], ["M9", 412.892, 138.530], ["M9", 419.559, 126.530], ["M9", 419.559, 132.530], ["M9", 419.559, 138.530], ["M9", 406.225, 206.530], ["M9", 406.225, 212.530], ["M9", 406.225, 218.530], ["M9", 412.892, 206.530], ["M9", 412.892, 212.530], ["M9", 412.892, 218.530], ["M9", 419.559, 206.530], ["M9", 419.559, 212.530], ["M9", 419.559, 218.530], ["M9", 406.225, 286.530], ["M9", 406.225, 292.530], ["M9", 406.225, 298.530], ["M9", 412.892, 286.530], ["M9", 412.892, 292.530], ["M9", 412.892, 298.530], ["M9", 419.559, 286.530], ["M9", 419.559, 292.530], ["M9", 419.559, 298.530], ["M9", 446.227, 6.530], ["M9", 446.227, 12.530], ["M9", 446.227, 18.530], ["M9", 452.894, 6.530], ["M9", 452.894, 12.530], ["M9", 452.894, 18.530], ["M9", 459.561, 6.530], ["M9", 459.561, 12.530], ["M9", 459.561, 18.530], ["M9", 446.227, 86.530], ["M9", 446.227, 92.530], ["M9", 446.227, 98.530], ["M9", 452.894, 86.530], ["M9", 452.894, 92.530], ["M9", 452.894, 98.530], ["M9", 459.561, 86.530], ["M9", 459.561, 92.530], ["M9", 459.561, 98.530], ["M9", 446.227, 166.530], ["M9", 446.227, 172.530], ["M9", 446.227, 178.530], ["M9", 452.894, 166.530], ["M9", 452.894, 172.530], ["M9", 452.894, 178.530], ["M9", 459.561, 166.530], ["M9", 459.561, 172.530], ["M9", 459.561, 178.530], ["M9", 446.227, 246.530], ["M9", 446.227, 252.530], ["M9", 446.227, 258.530], ["M9", 452.894, 246.530], ["M9", 452.894, 252.530], ["M9", 452.894, 258.530], ["M9", 459.561, 246.530], ["M9", 459.561, 252.530], ["M9", 459.561, 258.530], ["M9", 446.227, 326.530], ["M9", 446.227, 332.530], ["M9", 446.227, 338.530], ["M9", 452.894, 326.530], ["M9", 452.894, 332.530], ["M9", 452.894, 338.530], ["M9", 459.561, 326.530], ["M9", 459.561, 332.530], ["M9", 459.561, 338.530], ["M9", 486.229, 46.530], ["M9", 486.229, 52.530], ["M9", 486.229, 58.530], ["M9", 492.896, 46.530], ["M9", 492.896, 52.530], ["M9", 492.896, 58.530], ["M9", 499.563, 46.530], ["M9", 499.563, 52.530], ["M9", 499.563, 58.530], ["M9", 486.229, 126.530], ["M9", 486.229, 132.530], ["M9", 486.229, 138.530], ["M9", 492.896, 126.530], ["M9", 492.896, 132.530], ["M9", 492.896, 138.530], ["M9", 499.563, 126.530], ["M9", 499.563, 132.530], ["M9", 499.563, 138.530], ["M9", 486.229, 206.530], ["M9", 486.229, 212.530], ["M9", 486.229, 218.530], ["M9", 492.896, 206.530], ["M9", 492.896, 212.530], ["M9", 492.896, 218.530], ["M9", 499.563, 206.530], ["M9", 499.563, 212.530], ["M9", 499.563, 218.530], ["M9", 486.229, 286.530], ["M9", 486.229, 292.530], ["M9", 486.229, 298.530], ["M9", 492.896, 286.530], ["M9", 492.896, 292.530], ["M9", 492.896, 298.530], ["M9", 499.563, 286.530], ["M9", 499.563, 292.530], ["M9", 499.563, 298.530], ["M9", 526.231, 6.530], ["M9", 526.231, 12.530], ["M9", 526.231, 18.530], ["M9", 532.898, 6.530], ["M9", 532.898, 12.530], ["M9", 532.898, 18.530], ["M9", 539.565, 6.530], ["M9", 539.565, 12.530], ["M9", 539.565, 18.530], ["M9", 526.231, 86.530], ["M9", 526.231, 92.530], ["M9", 526.231, 98.530], ["M9", 532.898, 86.530], ["M9", 532.898, 92.530], ["M9", 532.898, 98.530], ["M9", 539.565, 86.530], ["M9", 539.565, 92.530], ["M9", 539.565, 98.530], ["M9", 526.231, 166.530], ["M9", 526.231, 172.530], ["M9", 526.231, 178.530], ["M9", 532.898, 166.530], ["M9", 532.898, 172.530], ["M9", 532.898, 178.530], ["M9", 539.565, 166.530], ["M9", 539.565, 172.530], ["M9", 539.565, 178.530], ["M9", 526.231, 246.530], ["M9", 526.231, 252.530], ["M9", 526.231, 258.530], ["M9", 532.898, 246.530], ["M9", 532.898, 252.530], ["M9", 532.898, 258.530], ["M9", 539.565, 246.530], ["M9", 539.565, 252.530], ["M9", 539.565, 258.530], ["M9", 526.231, 326.530], ["M9", 526.231, 332.530], ["M9", 526.231, 338.530], ["M9", 532.898, 326.530], ["M9", 532.898, 332.530], ["M9", 532.898, 338.530], ["M9", 539.565, 326.530], ["M9", 539.565, 332.530], ["M9", 539.565, 338.530], ["M9", 566.233, 46.530], ["M9", 566.233, 52.530], ["M9", 566.233, 58.530], ["M9", 572.900, 46.530], ["M9", 572.900, 52.530], ["M9", 572.900, 58.530], ["M9", 579.567, 46.530], ["M9", 579.567, 52.530], ["M9", 579.567, 58.530], ["M9", 566.233, 126.530], ["M9", 566.233, 132.530], ["M9", 566.233, 138.530], ["M9", 572.900, 126.530], ["M9", 572.900, 132.530], ["M9", 572.900, 138.530], ["M9", 579.567, 126.530], ["M9", 579.567, 132.530], ["M9", 579.567, 138.530], ["M9", 566.233, 206.530], ["M9", 566.233, 212.530], ["M9", 566.233, 218.530], ["M9", 572.900, 206.530], ["M9", 572.900, 212.530], ["M9", 572.900, 218.530], ["M9", 579.567, 206.530], ["M9", 579.567, 212.530], ["M9", 579.567, 218.530], ["M9", 566.233, 286.530], ["M9", 566.233, 292.530], ["M9", 566.233, 298.530], ["M9", 572.900, 286.530], ["M9", 572.900, 292.530], ["M9", 572.900, 298.530], ["M9", 579.567, 286.530], ["M9", 579.567, 292.530], ["M9", 579.567, 298.530], ["M9", 606.235, 6.530], ["M9", 606.235, 12.530], ["M9", 606.235, 18.530], ["M9", 612.902, 6.530], ["M9", 612.902, 12.530], ["M9", 612.902, 18.530], ["M9", 619.569, 6.530], ["M9", 619.569, 12.530], ["M9", 619.569, 18.530], ["M9", 606.235, 86.530], ["M9", 606.235, 92.530], ["M9", 606.235, 98.530], ["M9", 612.902, 86.530], ["M9", 612.902, 92.530], ["M9", 612.902, 98.530], ["M9", 619.569, 86.530], ["M9", 619.569, 92.530], ["M9", 619.569, 98.530], ["M9", 606.235, 166.530], ["M9", 606.235, 172.530], ["M9", 606.235, 178.530], ["M9", 612.902, 166.530], ["M9", 612.902, 172.530], ["M9", 612.902, 178.530], ["M9", 619.569, 166.530], ["M9", 619.569, 172.530], ["M9", 619.569, 178.530], ["M9", 606.235, 246.530], ["M9", 606.235, 252.530], ["M9", 606.235, 258.530], ["M9", 612.902, 246.530], ["M9", 612.902, 252.530], ["M9", 612.902, 258.530], ["M9", 619.569, 246.530], ["M9", 619.569, 252.530], ["M9", 619.569, 258.530], ["M9", 606.235, 326.530], ["M9", 606.235, 332.530], ["M9", 606.235, 338.530], ["M9", 612.902, 326.530], ["M9", 612.902, 332.530], ["M9", 612.902, 338.530], ["M9", 619.569, 326.530], ["M9", 619.569, 332.530], ["M9", 619.569, 338.530], ["M9", 646.237, 46.530], ["M9", 646.237, 52.530], ["M9", 646.237, 58.530], ["M9", 652.904, 46.530], ["M9", 652.904, 52.530], ["M9", 652.904, 58.530], ["M9", 659.571, 46.530], ["M9", 659.571, 52.530], ["M9", 659.571, 58.530], ["M9", 646.237, 126.530], ["M9", 646.237, 132.530], ["M9", 646.237, 138.530], ["M9", 652.904, 126.530], ["M9", 652.904, 132.530], ["M9", 652.904, 138.530], ["M9", 659.571, 126.530], ["M9", 659.571, 132.530], ["M9", 659.571, 138.530], ["M9", 646.237, 206.530], ["M9", 646.237, 212.530], ["M9", 646.237, 218.530], ["M9", 652.904, 206.530], ["M9", 652.904, 212.530], ["M9", 652.904, 218.530], ["M9", 659.571, 206.530], ["M9", 659.571, 212.530], ["M9", 659.571, 218.530], ["M9", 646.237, 286.530], ["M9", 646.237, 292.530], ["M9", 646.237, 298.530], ["M9", 652.904, 286.530], ["M9", 652.904, 292.530], ["M9", 652.904, 298.530], ["M9", 659.571, 286.530], ["M9", 659.571, 292.530], ["M9", 659.571, 298.530], ["M9", 686.239, 6.530], ["M9", 686.239, 12.530], ["M9", 686.239, 18.530], ["M9", 692.906, 6.530], ["M9", 692.906, 12.530], ["M9", 692.906, 18.530], ["M9", 699.573, 6.530], ["M9", 699.573, 12.530], ["M9", 699.573, 18.530], ["M9", 686.239, 86.530], ["M9", 686.239, 92.530], ["M9", 686.239, 98.530], ["M9", 692.906, 86.530], ["M9", 692.906, 92.530], ["M9", 692.906, 98.530], ["M9", 699.573, 86.530], ["M9", 699.573, 92.530], ["M9", 699.573, 98.530], ["M9", 686.239, 166.530], ["M9", 686.239, 172.530], ["M9", 686.239, 178.530], ["M9", 692.906, 166.530], ["M9", 692.906, 172.530], ["M9", 692.906, 178.530], ["M9", 699.573, 166.530], ["M9", 699.573, 172.530], ["M9", 699.573, 178.530], ["M9", 686.239, 246.530], ["M9", 686.239, 252.530], ["M9", 686.239, 258.530], ["M9", 692.906, 246.530], ["M9", 692.906, 252.530], ["M9", 692.906, 258.530], ["M9", 699.573, 246.530], ["M9", 699.573, 252.530], ["M9", 699.573, 258.530], ["M9", 686.239, 326.530], ["M9", 686.239, 332.530], ["M9", 686.239, 338.530], ["M9", 692.906, 326.530], ["M9", 692.906, 332.530], ["M9", 692.906, 338.530], ["M9", 699.573, 326.530], ["M9", 699.573, 332.530], ["M9", 699.573, 338.530], ["M9", 726.241, 46.530], ["M9", 726.241, 52.530], ["M9", 726.241, 58.530], ["M9", 732.908, 46.530], ["M9", 732.908, 52.530], ["M9", 732.908, 58.530], ["M9", 739.575, 46.530], ["M9", 739.575, 52.530], ["M9", 739.575, 58.530], ["M9", 726.241, 126.530], ["M9", 726.241, 132.530], ["M9", 726.241, 138.530], ["M9", 732.908, 126.530], ["M9", 732.908, 132.530], ["M9", 732.908, 138.530], ["M9", 739.575, 126.530], ["M9", 739.575, 132.530], ["M9", 739.575, 138.530], ["M9", 726.241, 206.530], ["M9", 726.241, 212.530], ["M9", 726.241, 218.530], ["M9", 732.908, 206.530], ["M9", 732.908, 212.530], ["M9", 732.908, 218.530], ["M9", 739.575, 206.530], ["M9", 739.575, 212.530], ["M9", 739.575, 218.530], ["M9", 726.241, 286.530], ["M9", 726.241, 292.530], ["M9", 726.241, 298.530], ["M9", 732.908, 286.530], ["M9", 732.908, 292.530], ["M9", 732.908, 298.530], ["M9", 739.575, 286.530], ["M9", 739.575, 292.530], ["M9", 739.575, 298.530], ["M9", 766.243, 6.530], ["M9", 766.243, 12.530], ["M9", 766.243, 18.530], ["M9", 772.910, 6.530], ["M9", 772.910, 12.530], ["M9", 772.910, 18.530], ["M9", 779.577, 6.530], ["M9", 779.577, 12.530], ["M9", 779.577, 18.530], ["M9", 766.243, 86.530], ["M9", 766.243, 92.530], ["M9", 766.243, 98.530], ["M9", 772.910, 86.530], ["M9", 772.910, 92.530], ["M9", 772.910, 98.530], ["M9", 779.577, 86.530], ["M9", 779.577, 92.530], ["M9", 779.577, 98.530], ["M9", 766.243, 166.530], ["M9", 766.243, 172.530], ["M9", 766.243, 178.530], ["M9", 772.910, 166.530], ["M9", 772.910, 172.530], ["M9", 772.910, 178.530], ["M9", 779.577, 166.530], ["M9", 779.577, 172.530], ["M9", 779.577, 178.530], ["M9", 766.243, 246.530], ["M9", 766.243, 252.530], ["M9", 766.243, 258.530], ["M9", 772.910, 246.530], ["M9", 772.910, 252.530], ["M9", 772.910, 258.530], ["M9", 779.577, 246.530], ["M9", 779.577, 252.530], ["M9", 779.577, 258.530], ["M9", 766.243, 326.530], ["M9", 766.243, 332.530], ["M9", 766.243, 338.530], ["M9", 772.910, 326.530], ["M9", 772.910, 332.530], ["M9", 772.910, 338.530], ["M9", 779.577, 326.530], ["M9", 779.577, 332.530], ["M9", 779.577, 338.530], ["M9", 806.245, 46.530], ["M9", 806.245, 52.530], ["M9", 806.245, 58.530], ["M9", 812.912, 46.530], ["M9", 812.912, 52.530], ["M9", 812.912, 58.530], ["M9", 819.579, 46.530], ["M9", 819.579, 52.530], ["M9", 819.579, 58.530], ["M9", 806.245, 126.530], ["M9", 806.245, 132.530], ["M9", 806.245, 138.530], ["M9", 812.912, 126.530], ["M9", 812.912, 132.530], ["M9", 812.912, 138.530], ["M9", 819.579, 126.530], ["M9", 819.579, 132.530], ["M9", 819.579, 138.530], ["M9", 806.245, 206.530], ["M9", 806.245, 212.530], ["M9", 806.245, 218.530], ["M9", 812.912, 206.530], ["M9", 812.912, 212.530], ["M9", 812.912, 218.530], ["M9", 819.579, 206.530], ["M9", 819.579, 212.530], ["M9", 819.579, 218.530], ["M9", 806.245, 286.530], ["M9", 806.245, 292.530], ["M9", 806.245, 298.530], ["M9", 812.912, 286.530], ["M9", 812.912, 292.530], ["M9", 812.912, 298.530], ["M9", 819.579, 286.530], ["M9", 819.579, 292.530], ["M9", 819.579, 298.530], ["M9", 846.247, 6.530], ["M9", 846.247, 12.530], ["M9", 846.247, 18.530], ["M9", 852.914, 6.530], ["M9", 852.914, 12.530], ["M9", 852.914, 18.530], ["M9", 859.581, 6.530], ["M9", 859.581, 12.530], ["M9", 859.581, 18.530], ["M9", 846.247, 86.530], ["M9", 846.247, 92.530], ["M9", 846.247, 98.530], ["M9", 852.914, 86.530], ["M9", 852.914, 92.530], ["M9", 852.914, 98.530], ["M9", 859.581, 86.530], ["M9", 859.581, 92.530], ["M9", 859.581, 98.530], ["M9", 846.247, 166.530], ["M9", 846.247, 172.530], ["M9", 846.247, 178.530], ["M9", 852.914, 166.530], ["M9", 852.914, 172.530], ["M9", 852.914, 178.530], ["M9", 859.581, 166.530], ["M9", 859.581, 172.530], ["M9", 859.581, 178.530], ["M9", 846.247, 246.530], ["M9", 846.247, 252.530], ["M9", 846.247, 258.530], ["M9", 852.914, 246.530], ["M9", 852.914, 252.530], ["M9", 852.914, 258.530], ["M9", 859.581, 246.530], ["M9", 859.581, 252.530], ["M9", 859.581, 258.530], ["M9", 846.247, 326.530], ["M9", 846.247, 332.530], ["M9", 846.247, 338.530], ["M9", 852.914, 326.530], ["M9", 852.914, 332.530], ["M9", 852.914, 338.530], ["M9", 859.581, 326.530], ["M9", 859.581, 332.530], ["M9", 859.581, 338.530]]

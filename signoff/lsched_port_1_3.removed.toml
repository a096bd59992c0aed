# Written by scripts/eco_removed.py from the ECO stage's record (make eco-removed-1-3).
# Hold-repair cells of 1.2 that the recovery stage removed: 1102.
[frozen]
except = [
  "hold1545",  # BUFx4_ASAP7_75t_R
  "hold1546",  # BUFx4_ASAP7_75t_R
  "hold1547",  # BUFx4_ASAP7_75t_R
  "hold1548",  # BUFx4_ASAP7_75t_R
  "hold1549",  # BUFx4_ASAP7_75t_R
  "hold1550",  # BUFx4_ASAP7_75t_R
  "hold1551",  # BUFx4_ASAP7_75t_R
  "hold1552",  # BUFx4_ASAP7_75t_R
  "hold1553",  # BUFx4_ASAP7_75t_R
  "hold1554",  # BUFx4_ASAP7_75t_R
  "hold1555",  # BUFx4_ASAP7_75t_R
  "hold1556",  # BUFx4_ASAP7_75t_R
  "hold1557",  # BUFx4_ASAP7_75t_R
  "hold1558",  # BUFx4_ASAP7_75t_R
  "hold1559",  # BUFx2_ASAP7_75t_R
  "hold1560",  # BUFx4_ASAP7_75t_R
  "hold1561",  # BUFx4_ASAP7_75t_R
  "hold1562",  # BUFx4_ASAP7_75t_R
  "hold1563",  # BUFx4_ASAP7_75t_R
  "hold1564",  # BUFx4_ASAP7_75t_R
  "hold1565",  # BUFx2_ASAP7_75t_R
  "hold1566",  # BUFx4_ASAP7_75t_R
  "hold1567",  # BUFx4_ASAP7_75t_R
  "hold1568",  # BUFx2_ASAP7_75t_R
  "hold1569",  # BUFx4_ASAP7_75t_R
  "hold1570",  # BUFx4_ASAP7_75t_R
  "hold1571",  # BUFx4_ASAP7_75t_R
  "hold1572",  # BUFx4_ASAP7_75t_R
  "hold1573",  # BUFx4_ASAP7_75t_R
  "hold1574",  # BUFx4_ASAP7_75t_R
  "hold1575",  # BUFx4_ASAP7_75t_R
  "hold1576",  # BUFx4_ASAP7_75t_R
  "hold1577",  # BUFx2_ASAP7_75t_R
  "hold1578",  # BUFx4_ASAP7_75t_R
  "hold1579",  # BUFx4_ASAP7_75t_R
  "hold1580",  # BUFx4_ASAP7_75t_R
  "hold1581",  # BUFx4_ASAP7_75t_R
  "hold1582",  # BUFx4_ASAP7_75t_R
  "hold1583",  # BUFx2_ASAP7_75t_R
  "hold1584",  # BUFx4_ASAP7_75t_R
  "hold1585",  # BUFx4_ASAP7_75t_R
  "hold1586",  # BUFx4_ASAP7_75t_R
  "hold1587",  # BUFx4_ASAP7_75t_R
  "hold1588",  # BUFx4_ASAP7_75t_R
  "hold1589",  # BUFx4_ASAP7_75t_R
  "hold1590",  # BUFx4_ASAP7_75t_R
  "hold1591",  # BUFx4_ASAP7_75t_R
  "hold1592",  # BUFx4_ASAP7_75t_R
  "hold1593",  # BUFx4_ASAP7_75t_R
  "hold1594",  # BUFx4_ASAP7_75t_R
  "hold1595",  # BUFx2_ASAP7_75t_R
  "hold1596",  # BUFx4_ASAP7_75t_R
  "hold1597",  # BUFx4_ASAP7_75t_R
  "hold1598",  # BUFx4_ASAP7_75t_R
  "hold1599",  # BUFx4_ASAP7_75t_R
  "hold1600",  # BUFx4_ASAP7_75t_R
  "hold1601",  # BUFx4_ASAP7_75t_R
  "hold1602",  # BUFx4_ASAP7_75t_R
  "hold1603",  # BUFx4_ASAP7_75t_R
  "hold1604",  # BUFx4_ASAP7_75t_R
  "hold1605",  # BUFx4_ASAP7_75t_R
  "hold1606",  # BUFx4_ASAP7_75t_R
  "hold1607",  # BUFx4_ASAP7_75t_R
  "hold1608",  # BUFx4_ASAP7_75t_R
  "hold1609",  # BUFx4_ASAP7_75t_R
  "hold1610",  # BUFx4_ASAP7_75t_R
  "hold1611",  # BUFx4_ASAP7_75t_R
  "hold1612",  # BUFx4_ASAP7_75t_R
  "hold1613",  # BUFx4_ASAP7_75t_R
  "hold1614",  # BUFx4_ASAP7_75t_R
  "hold1615",  # BUFx4_ASAP7_75t_R
  "hold1616",  # BUFx4_ASAP7_75t_R
  "hold1617",  # BUFx4_ASAP7_75t_R
  "hold1618",  # BUFx4_ASAP7_75t_R
  "hold1619",  # BUFx2_ASAP7_75t_R
  "hold1620",  # BUFx4_ASAP7_75t_R
  "hold1621",  # BUFx4_ASAP7_75t_R
  "hold1622",  # BUFx4_ASAP7_75t_R
  "hold1623",  # BUFx4_ASAP7_75t_R
  "hold1624",  # BUFx4_ASAP7_75t_R
  "hold1625",  # BUFx4_ASAP7_75t_R
  "hold1626",  # BUFx4_ASAP7_75t_R
  "hold1627",  # BUFx4_ASAP7_75t_R
  "hold1628",  # BUFx4_ASAP7_75t_R
  "hold1629",  # BUFx4_ASAP7_75t_R
  "hold1630",  # BUFx4_ASAP7_75t_R
  "hold1631",  # BUFx4_ASAP7_75t_R
  "hold1632",  # BUFx4_ASAP7_75t_R
  "hold1633",  # BUFx4_ASAP7_75t_R
  "hold1634",  # BUFx4_ASAP7_75t_R
  "hold1635",  # BUFx4_ASAP7_75t_R
  "hold1636",  # BUFx4_ASAP7_75t_R
  "hold1637",  # BUFx4_ASAP7_75t_R
  "hold1638",  # BUFx4_ASAP7_75t_R
  "hold1639",  # BUFx4_ASAP7_75t_R
  "hold1640",  # BUFx4_ASAP7_75t_R
  "hold1641",  # BUFx4_ASAP7_75t_R
  "hold1642",  # BUFx4_ASAP7_75t_R
  "hold1643",  # BUFx4_ASAP7_75t_R
  "hold1644",  # BUFx4_ASAP7_75t_R
  "hold1645",  # BUFx4_ASAP7_75t_R
  "hold1646",  # BUFx4_ASAP7_75t_R
  "hold1647",  # BUFx4_ASAP7_75t_R
  "hold1648",  # BUFx4_ASAP7_75t_R
  "hold1649",  # BUFx4_ASAP7_75t_R
  "hold1650",  # BUFx4_ASAP7_75t_R
  "hold1651",  # BUFx4_ASAP7_75t_R
  "hold1652",  # BUFx4_ASAP7_75t_R
  "hold1653",  # BUFx4_ASAP7_75t_R
  "hold1654",  # BUFx4_ASAP7_75t_R
  "hold1655",  # BUFx4_ASAP7_75t_R
  "hold1656",  # BUFx4_ASAP7_75t_R
  "hold1657",  # BUFx4_ASAP7_75t_R
  "hold1658",  # BUFx4_ASAP7_75t_R
  "hold1659",  # BUFx4_ASAP7_75t_R
  "hold1660",  # BUFx4_ASAP7_75t_R
  "hold1661",  # BUFx4_ASAP7_75t_R
  "hold1662",  # BUFx4_ASAP7_75t_R
  "hold1663",  # BUFx4_ASAP7_75t_R
  "hold1664",  # BUFx4_ASAP7_75t_R
  "hold1665",  # BUFx4_ASAP7_75t_R
  "hold1666",  # BUFx4_ASAP7_75t_R
  "hold1667",  # BUFx4_ASAP7_75t_R
  "hold1668",  # BUFx4_ASAP7_75t_R
  "hold1669",  # BUFx4_ASAP7_75t_R
  "hold1670",  # BUFx4_ASAP7_75t_R
  "hold1671",  # BUFx4_ASAP7_75t_R
  "hold1672",  # BUFx4_ASAP7_75t_R
  "hold1673",  # BUFx4_ASAP7_75t_R
  "hold1674",  # BUFx4_ASAP7_75t_R
  "hold1675",  # BUFx4_ASAP7_75t_R
  "hold1676",  # BUFx4_ASAP7_75t_R
  "hold1677",  # BUFx4_ASAP7_75t_R
  "hold1678",  # BUFx4_ASAP7_75t_R
  "hold1679",  # BUFx4_ASAP7_75t_R
  "hold1680",  # BUFx4_ASAP7_75t_R
  "hold1681",  # BUFx4_ASAP7_75t_R
  "hold1682",  # BUFx4_ASAP7_75t_R
  "hold1683",  # BUFx4_ASAP7_75t_R
  "hold1684",  # BUFx4_ASAP7_75t_R
  "hold1685",  # BUFx4_ASAP7_75t_R
  "hold1686",  # BUFx4_ASAP7_75t_R
  "hold1687",  # BUFx4_ASAP7_75t_R
  "hold1688",  # BUFx4_ASAP7_75t_R
  "hold1689",  # BUFx4_ASAP7_75t_R
  "hold1690",  # BUFx4_ASAP7_75t_R
  "hold1691",  # BUFx4_ASAP7_75t_R
  "hold1692",  # BUFx4_ASAP7_75t_R
  "hold1693",  # BUFx4_ASAP7_75t_R
  "hold1694",  # BUFx4_ASAP7_75t_R
  "hold1695",  # BUFx4_ASAP7_75t_R
  "hold1696",  # BUFx4_ASAP7_75t_R
  "hold1697",  # BUFx4_ASAP7_75t_R
  "hold1698",  # BUFx4_ASAP7_75t_R
  "hold1699",  # BUFx4_ASAP7_75t_R
  "hold1700",  # BUFx4_ASAP7_75t_R
  "hold1701",  # BUFx4_ASAP7_75t_R
  "hold1702",  # BUFx4_ASAP7_75t_R
  "hold1703",  # BUFx4_ASAP7_75t_R
  "hold1704",  # BUFx4_ASAP7_75t_R
  "hold1705",  # BUFx4_ASAP7_75t_R
  "hold1706",  # BUFx4_ASAP7_75t_R
  "hold1707",  # BUFx4_ASAP7_75t_R
  "hold1708",  # BUFx4_ASAP7_75t_R
  "hold1709",  # BUFx4_ASAP7_75t_R
  "hold1710",  # BUFx4_ASAP7_75t_R
  "hold1711",  # BUFx4_ASAP7_75t_R
  "hold1712",  # BUFx4_ASAP7_75t_R
  "hold1713",  # BUFx4_ASAP7_75t_R
  "hold1714",  # BUFx4_ASAP7_75t_R
  "hold1715",  # BUFx4_ASAP7_75t_R
  "hold1716",  # BUFx4_ASAP7_75t_R
  "hold1717",  # BUFx4_ASAP7_75t_R
  "hold1718",  # BUFx4_ASAP7_75t_R
  "hold1719",  # BUFx4_ASAP7_75t_R
  "hold1720",  # BUFx4_ASAP7_75t_R
  "hold1721",  # BUFx4_ASAP7_75t_R
  "hold1722",  # BUFx4_ASAP7_75t_R
  "hold1723",  # BUFx4_ASAP7_75t_R
  "hold1724",  # BUFx4_ASAP7_75t_R
  "hold1725",  # BUFx4_ASAP7_75t_R
  "hold1726",  # BUFx4_ASAP7_75t_R
  "hold1727",  # BUFx4_ASAP7_75t_R
  "hold1728",  # BUFx4_ASAP7_75t_R
  "hold1729",  # BUFx4_ASAP7_75t_R
  "hold1730",  # BUFx4_ASAP7_75t_R
  "hold1731",  # BUFx4_ASAP7_75t_R
  "hold1732",  # BUFx4_ASAP7_75t_R
  "hold1733",  # BUFx4_ASAP7_75t_R
  "hold1734",  # BUFx4_ASAP7_75t_R
  "hold1735",  # BUFx2_ASAP7_75t_R
  "hold1736",  # BUFx4_ASAP7_75t_R
  "hold1737",  # BUFx2_ASAP7_75t_R
  "hold1738",  # BUFx4_ASAP7_75t_R
  "hold1739",  # BUFx4_ASAP7_75t_R
  "hold1740",  # BUFx4_ASAP7_75t_R
  "hold1741",  # BUFx4_ASAP7_75t_R
  "hold1742",  # BUFx4_ASAP7_75t_R
  "hold1743",  # BUFx4_ASAP7_75t_R
  "hold1744",  # BUFx4_ASAP7_75t_R
  "hold1745",  # BUFx4_ASAP7_75t_R
  "hold1746",  # BUFx4_ASAP7_75t_R
  "hold1747",  # BUFx2_ASAP7_75t_R
  "hold1748",  # BUFx4_ASAP7_75t_R
  "hold1749",  # BUFx4_ASAP7_75t_R
  "hold1750",  # BUFx4_ASAP7_75t_R
  "hold1751",  # BUFx4_ASAP7_75t_R
  "hold1752",  # BUFx4_ASAP7_75t_R
  "hold1753",  # BUFx4_ASAP7_75t_R
  "hold1754",  # BUFx4_ASAP7_75t_R
  "hold1755",  # BUFx4_ASAP7_75t_R
  "hold1756",  # BUFx4_ASAP7_75t_R
  "hold1757",  # BUFx4_ASAP7_75t_R
  "hold1758",  # BUFx4_ASAP7_75t_R
  "hold1759",  # BUFx4_ASAP7_75t_R
  "hold1760",  # BUFx4_ASAP7_75t_R
  "hold1761",  # BUFx4_ASAP7_75t_R
  "hold1762",  # BUFx4_ASAP7_75t_R
  "hold1763",  # BUFx4_ASAP7_75t_R
  "hold1764",  # BUFx4_ASAP7_75t_R
  "hold1765",  # BUFx4_ASAP7_75t_R
  "hold1766",  # BUFx4_ASAP7_75t_R
  "hold1767",  # BUFx4_ASAP7_75t_R
  "hold1768",  # BUFx4_ASAP7_75t_R
  "hold1769",  # BUFx4_ASAP7_75t_R
  "hold1770",  # BUFx4_ASAP7_75t_R
  "hold1771",  # BUFx2_ASAP7_75t_R
  "hold1772",  # BUFx4_ASAP7_75t_R
  "hold1773",  # BUFx4_ASAP7_75t_R
  "hold1774",  # BUFx4_ASAP7_75t_R
  "hold1775",  # BUFx4_ASAP7_75t_R
  "hold1776",  # BUFx4_ASAP7_75t_R
  "hold1777",  # BUFx4_ASAP7_75t_R
  "hold1778",  # BUFx4_ASAP7_75t_R
  "hold1779",  # BUFx4_ASAP7_75t_R
  "hold1780",  # BUFx4_ASAP7_75t_R
  "hold1781",  # BUFx4_ASAP7_75t_R
  "hold1782",  # BUFx4_ASAP7_75t_R
  "hold1783",  # BUFx4_ASAP7_75t_R
  "hold1784",  # BUFx4_ASAP7_75t_R
  "hold1785",  # BUFx4_ASAP7_75t_R
  "hold1786",  # BUFx4_ASAP7_75t_R
  "hold1787",  # BUFx4_ASAP7_75t_R
  "hold1788",  # BUFx4_ASAP7_75t_R
  "hold1789",  # BUFx4_ASAP7_75t_R
  "hold1790",  # BUFx4_ASAP7_75t_R
  "hold1791",  # BUFx4_ASAP7_75t_R
  "hold1792",  # BUFx4_ASAP7_75t_R
  "hold1793",  # BUFx4_ASAP7_75t_R
  "hold1794",  # BUFx4_ASAP7_75t_R
  "hold1795",  # BUFx4_ASAP7_75t_R
  "hold1796",  # BUFx4_ASAP7_75t_R
  "hold1797",  # BUFx2_ASAP7_75t_R
  "hold1798",  # BUFx4_ASAP7_75t_R
  "hold1799",  # BUFx4_ASAP7_75t_R
  "hold1800",  # BUFx4_ASAP7_75t_R
  "hold1801",  # BUFx4_ASAP7_75t_R
  "hold1802",  # BUFx4_ASAP7_75t_R
  "hold1803",  # BUFx4_ASAP7_75t_R
  "hold1804",  # BUFx4_ASAP7_75t_R
  "hold1805",  # BUFx4_ASAP7_75t_R
  "hold1806",  # BUFx4_ASAP7_75t_R
  "hold1807",  # BUFx4_ASAP7_75t_R
  "hold1808",  # BUFx4_ASAP7_75t_R
  "hold1817",  # BUFx2_ASAP7_75t_R
  "hold1818",  # BUFx4_ASAP7_75t_R
  "hold1823",  # BUFx4_ASAP7_75t_R
  "hold1824",  # BUFx4_ASAP7_75t_R
  "hold1825",  # BUFx4_ASAP7_75t_R
  "hold1826",  # BUFx4_ASAP7_75t_R
  "hold1827",  # BUFx4_ASAP7_75t_R
  "hold1828",  # BUFx4_ASAP7_75t_R
  "hold1829",  # BUFx4_ASAP7_75t_R
  "hold1830",  # BUFx4_ASAP7_75t_R
  "hold1831",  # BUFx4_ASAP7_75t_R
  "hold1835",  # BUFx2_ASAP7_75t_R
  "hold1836",  # BUFx4_ASAP7_75t_R
  "hold1837",  # BUFx4_ASAP7_75t_R
  "hold1838",  # BUFx4_ASAP7_75t_R
  "hold1839",  # BUFx2_ASAP7_75t_R
  "hold1840",  # BUFx4_ASAP7_75t_R
  "hold1841",  # BUFx4_ASAP7_75t_R
  "hold1842",  # BUFx4_ASAP7_75t_R
  "hold1843",  # BUFx2_ASAP7_75t_R
  "hold1844",  # BUFx4_ASAP7_75t_R
  "hold1845",  # BUFx4_ASAP7_75t_R
  "hold1846",  # BUFx4_ASAP7_75t_R
  "hold1847",  # BUFx2_ASAP7_75t_R
  "hold1848",  # BUFx4_ASAP7_75t_R
  "hold1849",  # BUFx4_ASAP7_75t_R
  "hold1850",  # BUFx4_ASAP7_75t_R
  "hold1851",  # BUFx2_ASAP7_75t_R
  "hold1852",  # BUFx4_ASAP7_75t_R
  "hold1853",  # BUFx4_ASAP7_75t_R
  "hold1854",  # BUFx4_ASAP7_75t_R
  "hold1855",  # BUFx2_ASAP7_75t_R
  "hold1856",  # BUFx4_ASAP7_75t_R
  "hold1857",  # BUFx4_ASAP7_75t_R
  "hold1858",  # BUFx4_ASAP7_75t_R
  "hold1859",  # BUFx2_ASAP7_75t_R
  "hold1860",  # BUFx4_ASAP7_75t_R
  "hold1861",  # BUFx4_ASAP7_75t_R
  "hold1862",  # BUFx4_ASAP7_75t_R
  "hold1863",  # BUFx2_ASAP7_75t_R
  "hold1864",  # BUFx4_ASAP7_75t_R
  "hold1865",  # BUFx4_ASAP7_75t_R
  "hold1866",  # BUFx4_ASAP7_75t_R
  "hold1867",  # BUFx2_ASAP7_75t_R
  "hold1868",  # BUFx4_ASAP7_75t_R
  "hold1869",  # BUFx4_ASAP7_75t_R
  "hold1870",  # BUFx4_ASAP7_75t_R
  "hold1871",  # BUFx2_ASAP7_75t_R
  "hold1872",  # BUFx4_ASAP7_75t_R
  "hold1873",  # BUFx4_ASAP7_75t_R
  "hold1874",  # BUFx4_ASAP7_75t_R
  "hold1875",  # BUFx2_ASAP7_75t_R
  "hold1876",  # BUFx4_ASAP7_75t_R
  "hold1877",  # BUFx4_ASAP7_75t_R
  "hold1878",  # BUFx4_ASAP7_75t_R
  "hold1879",  # BUFx4_ASAP7_75t_R
  "hold1880",  # BUFx4_ASAP7_75t_R
  "hold1881",  # BUFx4_ASAP7_75t_R
  "hold1882",  # BUFx4_ASAP7_75t_R
  "hold1883",  # BUFx4_ASAP7_75t_R
  "hold1884",  # BUFx4_ASAP7_75t_R
  "hold1885",  # BUFx4_ASAP7_75t_R
  "hold1886",  # BUFx4_ASAP7_75t_R
  "hold1887",  # BUFx4_ASAP7_75t_R
  "hold1888",  # BUFx4_ASAP7_75t_R
  "hold1889",  # BUFx4_ASAP7_75t_R
  "hold1890",  # BUFx4_ASAP7_75t_R
  "hold1891",  # BUFx4_ASAP7_75t_R
  "hold1892",  # BUFx4_ASAP7_75t_R
  "hold1893",  # BUFx4_ASAP7_75t_R
  "hold1894",  # BUFx4_ASAP7_75t_R
  "hold1895",  # BUFx4_ASAP7_75t_R
  "hold1896",  # BUFx4_ASAP7_75t_R
  "hold1897",  # BUFx4_ASAP7_75t_R
  "hold1898",  # BUFx4_ASAP7_75t_R
  "hold1899",  # BUFx4_ASAP7_75t_R
  "hold1900",  # BUFx4_ASAP7_75t_R
  "hold1901",  # BUFx4_ASAP7_75t_R
  "hold1902",  # BUFx4_ASAP7_75t_R
  "hold1903",  # BUFx4_ASAP7_75t_R
  "hold1904",  # BUFx4_ASAP7_75t_R
  "hold1905",  # BUFx4_ASAP7_75t_R
  "hold1906",  # BUFx4_ASAP7_75t_R
  "hold1907",  # BUFx4_ASAP7_75t_R
  "hold1908",  # BUFx4_ASAP7_75t_R
  "hold1909",  # BUFx4_ASAP7_75t_R
  "hold1910",  # BUFx4_ASAP7_75t_R
  "hold1911",  # BUFx2_ASAP7_75t_R
  "hold1912",  # BUFx4_ASAP7_75t_R
  "hold1913",  # BUFx4_ASAP7_75t_R
  "hold1914",  # BUFx4_ASAP7_75t_R
  "hold1915",  # BUFx4_ASAP7_75t_R
  "hold1916",  # BUFx4_ASAP7_75t_R
  "hold1917",  # BUFx4_ASAP7_75t_R
  "hold1918",  # BUFx4_ASAP7_75t_R
  "hold1919",  # BUFx4_ASAP7_75t_R
  "hold1920",  # BUFx4_ASAP7_75t_R
  "hold1921",  # BUFx4_ASAP7_75t_R
  "hold1922",  # BUFx4_ASAP7_75t_R
  "hold1923",  # BUFx4_ASAP7_75t_R
  "hold1924",  # BUFx4_ASAP7_75t_R
  "hold1925",  # BUFx4_ASAP7_75t_R
  "hold1926",  # BUFx4_ASAP7_75t_R
  "hold1927",  # BUFx4_ASAP7_75t_R
  "hold1928",  # BUFx4_ASAP7_75t_R
  "hold1929",  # BUFx4_ASAP7_75t_R
  "hold1930",  # BUFx4_ASAP7_75t_R
  "hold1931",  # BUFx4_ASAP7_75t_R
  "hold1932",  # BUFx4_ASAP7_75t_R
  "hold1933",  # BUFx4_ASAP7_75t_R
  "hold1934",  # BUFx4_ASAP7_75t_R
  "hold1935",  # BUFx2_ASAP7_75t_R
  "hold1936",  # BUFx4_ASAP7_75t_R
  "hold1937",  # BUFx4_ASAP7_75t_R
  "hold1938",  # BUFx2_ASAP7_75t_R
  "hold1939",  # BUFx4_ASAP7_75t_R
  "hold1940",  # BUFx4_ASAP7_75t_R
  "hold1941",  # BUFx4_ASAP7_75t_R
  "hold1942",  # BUFx4_ASAP7_75t_R
  "hold1943",  # BUFx4_ASAP7_75t_R
  "hold1944",  # BUFx4_ASAP7_75t_R
  "hold1945",  # BUFx4_ASAP7_75t_R
  "hold1946",  # BUFx4_ASAP7_75t_R
  "hold1947",  # BUFx4_ASAP7_75t_R
  "hold1948",  # BUFx4_ASAP7_75t_R
  "hold1949",  # BUFx4_ASAP7_75t_R
  "hold1950",  # BUFx4_ASAP7_75t_R
  "hold1951",  # BUFx4_ASAP7_75t_R
  "hold1952",  # BUFx4_ASAP7_75t_R
  "hold1953",  # BUFx4_ASAP7_75t_R
  "hold1954",  # BUFx4_ASAP7_75t_R
  "hold1955",  # BUFx4_ASAP7_75t_R
  "hold1956",  # BUFx4_ASAP7_75t_R
  "hold1959",  # BUFx4_ASAP7_75t_R
  "hold1960",  # BUFx4_ASAP7_75t_R
  "hold1961",  # BUFx4_ASAP7_75t_R
  "hold1962",  # BUFx4_ASAP7_75t_R
  "hold1963",  # BUFx4_ASAP7_75t_R
  "hold1964",  # BUFx4_ASAP7_75t_R
  "hold1965",  # BUFx4_ASAP7_75t_R
  "hold1966",  # BUFx4_ASAP7_75t_R
  "hold1967",  # BUFx4_ASAP7_75t_R
  "hold1968",  # BUFx4_ASAP7_75t_R
  "hold1969",  # BUFx4_ASAP7_75t_R
  "hold1970",  # BUFx4_ASAP7_75t_R
  "hold1971",  # BUFx4_ASAP7_75t_R
  "hold1972",  # BUFx4_ASAP7_75t_R
  "hold1973",  # BUFx4_ASAP7_75t_R
  "hold1974",  # BUFx4_ASAP7_75t_R
  "hold1975",  # BUFx4_ASAP7_75t_R
  "hold1976",  # BUFx4_ASAP7_75t_R
  "hold2030",  # BUFx2_ASAP7_75t_R
  "hold2031",  # BUFx2_ASAP7_75t_R
  "hold2413",  # BUFx4_ASAP7_75t_R
  "hold2414",  # BUFx2_ASAP7_75t_R
  "hold2415",  # BUFx2_ASAP7_75t_R
  "hold2522",  # BUFx4_ASAP7_75t_R
  "hold2523",  # BUFx4_ASAP7_75t_R
  "hold2524",  # BUFx2_ASAP7_75t_R
  "hold2525",  # BUFx2_ASAP7_75t_R
  "hold2526",  # BUFx2_ASAP7_75t_R
  "hold2537",  # BUFx2_ASAP7_75t_R
  "hold2538",  # BUFx2_ASAP7_75t_R
  "hold2539",  # BUFx2_ASAP7_75t_R
  "hold2540",  # BUFx2_ASAP7_75t_R
  "hold2541",  # BUFx2_ASAP7_75t_R
  "hold2542",  # BUFx2_ASAP7_75t_R
  "hold2543",  # BUFx2_ASAP7_75t_R
  "hold2544",  # BUFx2_ASAP7_75t_R
  "hold2545",  # BUFx2_ASAP7_75t_R
  "hold2546",  # BUFx2_ASAP7_75t_R
  "hold2547",  # BUFx2_ASAP7_75t_R
  "hold2548",  # BUFx2_ASAP7_75t_R
  "hold2549",  # BUFx2_ASAP7_75t_R
  "hold2550",  # BUFx2_ASAP7_75t_R
  "hold2551",  # BUFx2_ASAP7_75t_R
  "hold2552",  # BUFx2_ASAP7_75t_R
  "hold2553",  # BUFx2_ASAP7_75t_R
  "hold2554",  # BUFx2_ASAP7_75t_R
  "hold2555",  # BUFx2_ASAP7_75t_R
  "hold2556",  # BUFx2_ASAP7_75t_R
  "hold2557",  # BUFx2_ASAP7_75t_R
  "hold2558",  # BUFx2_ASAP7_75t_R
  "hold2559",  # BUFx2_ASAP7_75t_R
  "hold2560",  # BUFx2_ASAP7_75t_R
  "hold2561",  # BUFx2_ASAP7_75t_R
  "hold2562",  # BUFx2_ASAP7_75t_R
  "hold2563",  # BUFx2_ASAP7_75t_R
  "hold2564",  # BUFx2_ASAP7_75t_R
  "hold2565",  # BUFx2_ASAP7_75t_R
  "hold2566",  # BUFx2_ASAP7_75t_R
  "hold2567",  # BUFx2_ASAP7_75t_R
  "hold2568",  # BUFx2_ASAP7_75t_R
  "hold2569",  # BUFx2_ASAP7_75t_R
  "hold2570",  # BUFx2_ASAP7_75t_R
  "hold2571",  # BUFx2_ASAP7_75t_R
  "hold2572",  # BUFx2_ASAP7_75t_R
  "hold2573",  # BUFx2_ASAP7_75t_R
  "hold2574",  # BUFx2_ASAP7_75t_R
  "hold2575",  # BUFx2_ASAP7_75t_R
  "hold2576",  # BUFx2_ASAP7_75t_R
  "hold2578",  # BUFx2_ASAP7_75t_R
  "hold2579",  # BUFx2_ASAP7_75t_R
  "hold2580",  # BUFx2_ASAP7_75t_R
  "hold2654",  # BUFx2_ASAP7_75t_R
  "hold2655",  # BUFx2_ASAP7_75t_R
  "hold2656",  # BUFx2_ASAP7_75t_R
  "hold2740",  # BUFx2_ASAP7_75t_R
  "hold2742",  # BUFx2_ASAP7_75t_R
  "hold2743",  # BUFx2_ASAP7_75t_R
  "hold2744",  # BUFx2_ASAP7_75t_R
  "hold2745",  # BUFx2_ASAP7_75t_R
  "hold2746",  # BUFx2_ASAP7_75t_R
  "hold2747",  # BUFx2_ASAP7_75t_R
  "hold2748",  # BUFx2_ASAP7_75t_R
  "hold2749",  # BUFx2_ASAP7_75t_R
  "hold2750",  # BUFx2_ASAP7_75t_R
  "hold2751",  # BUFx2_ASAP7_75t_R
  "hold2752",  # BUFx2_ASAP7_75t_R
  "hold2753",  # BUFx2_ASAP7_75t_R
  "hold2754",  # BUFx2_ASAP7_75t_R
  "hold2755",  # BUFx2_ASAP7_75t_R
  "hold2756",  # BUFx2_ASAP7_75t_R
  "hold2758",  # BUFx2_ASAP7_75t_R
  "hold2759",  # BUFx2_ASAP7_75t_R
  "hold2760",  # BUFx2_ASAP7_75t_R
  "hold2761",  # BUFx2_ASAP7_75t_R
  "hold2762",  # BUFx2_ASAP7_75t_R
  "hold2763",  # BUFx2_ASAP7_75t_R
  "hold2764",  # BUFx2_ASAP7_75t_R
  "hold2765",  # BUFx2_ASAP7_75t_R
  "hold2766",  # BUFx2_ASAP7_75t_R
  "hold2767",  # BUFx2_ASAP7_75t_R
  "hold2768",  # BUFx2_ASAP7_75t_R
  "hold2769",  # BUFx2_ASAP7_75t_R
  "hold2770",  # BUFx2_ASAP7_75t_R
  "hold2771",  # BUFx2_ASAP7_75t_R
  "hold2772",  # BUFx2_ASAP7_75t_R
  "hold2773",  # BUFx2_ASAP7_75t_R
  "hold2774",  # BUFx2_ASAP7_75t_R
  "hold2775",  # BUFx2_ASAP7_75t_R
  "hold2776",  # BUFx2_ASAP7_75t_R
  "hold2777",  # BUFx2_ASAP7_75t_R
  "hold2778",  # BUFx2_ASAP7_75t_R
  "hold2779",  # BUFx2_ASAP7_75t_R
  "hold2780",  # BUFx2_ASAP7_75t_R
  "hold2781",  # BUFx2_ASAP7_75t_R
  "hold2782",  # BUFx2_ASAP7_75t_R
  "hold2783",  # BUFx2_ASAP7_75t_R
  "hold2784",  # BUFx2_ASAP7_75t_R
  "hold2785",  # BUFx2_ASAP7_75t_R
  "hold2786",  # BUFx2_ASAP7_75t_R
  "hold2787",  # BUFx2_ASAP7_75t_R
  "hold2788",  # BUFx2_ASAP7_75t_R
  "hold2789",  # BUFx2_ASAP7_75t_R
  "hold2790",  # BUFx2_ASAP7_75t_R
  "hold2791",  # BUFx2_ASAP7_75t_R
  "hold2792",  # BUFx2_ASAP7_75t_R
  "hold2793",  # BUFx2_ASAP7_75t_R
  "hold2794",  # BUFx2_ASAP7_75t_R
  "hold2795",  # BUFx2_ASAP7_75t_R
  "hold2796",  # BUFx2_ASAP7_75t_R
  "hold2797",  # BUFx2_ASAP7_75t_R
  "hold2798",  # BUFx2_ASAP7_75t_R
  "hold2799",  # BUFx2_ASAP7_75t_R
  "hold2800",  # BUFx2_ASAP7_75t_R
  "hold2801",  # BUFx2_ASAP7_75t_R
  "hold2802",  # BUFx2_ASAP7_75t_R
  "hold2803",  # BUFx2_ASAP7_75t_R
  "hold2804",  # BUFx2_ASAP7_75t_R
  "hold2805",  # BUFx2_ASAP7_75t_R
  "hold2806",  # BUFx2_ASAP7_75t_R
  "hold2807",  # BUFx2_ASAP7_75t_R
  "hold2808",  # BUFx2_ASAP7_75t_R
  "hold2809",  # BUFx2_ASAP7_75t_R
  "hold2810",  # BUFx2_ASAP7_75t_R
  "hold2811",  # BUFx2_ASAP7_75t_R
  "hold2812",  # BUFx2_ASAP7_75t_R
  "hold2813",  # BUFx2_ASAP7_75t_R
  "hold2814",  # BUFx2_ASAP7_75t_R
  "hold2815",  # BUFx2_ASAP7_75t_R
  "hold2816",  # BUFx2_ASAP7_75t_R
  "hold2817",  # BUFx2_ASAP7_75t_R
  "hold2818",  # BUFx2_ASAP7_75t_R
  "hold2819",  # BUFx2_ASAP7_75t_R
  "hold2820",  # BUFx2_ASAP7_75t_R
  "hold2821",  # BUFx2_ASAP7_75t_R
  "hold2822",  # BUFx2_ASAP7_75t_R
  "hold2823",  # BUFx2_ASAP7_75t_R
  "hold2824",  # BUFx2_ASAP7_75t_R
  "hold2825",  # BUFx2_ASAP7_75t_R
  "hold2826",  # BUFx2_ASAP7_75t_R
  "hold2827",  # BUFx2_ASAP7_75t_R
  "hold2828",  # BUFx2_ASAP7_75t_R
  "hold2829",  # BUFx2_ASAP7_75t_R
  "hold2830",  # BUFx2_ASAP7_75t_R
  "hold2831",  # BUFx2_ASAP7_75t_R
  "hold2832",  # BUFx2_ASAP7_75t_R
  "hold2833",  # BUFx2_ASAP7_75t_R
  "hold2835",  # BUFx2_ASAP7_75t_R
  "hold2836",  # BUFx2_ASAP7_75t_R
  "hold2837",  # BUFx2_ASAP7_75t_R
  "hold2838",  # BUFx2_ASAP7_75t_R
  "hold2839",  # BUFx2_ASAP7_75t_R
  "hold2840",  # BUFx2_ASAP7_75t_R
  "hold2841",  # BUFx2_ASAP7_75t_R
  "hold2842",  # BUFx2_ASAP7_75t_R
  "hold2844",  # BUFx2_ASAP7_75t_R
  "hold2845",  # BUFx2_ASAP7_75t_R
  "hold2849",  # BUFx2_ASAP7_75t_R
  "hold2850",  # BUFx2_ASAP7_75t_R
  "hold2851",  # BUFx2_ASAP7_75t_R
  "hold2852",  # BUFx2_ASAP7_75t_R
  "hold2853",  # BUFx2_ASAP7_75t_R
  "hold2854",  # BUFx2_ASAP7_75t_R
  "hold2855",  # BUFx2_ASAP7_75t_R
  "hold2856",  # BUFx2_ASAP7_75t_R
  "hold2857",  # BUFx2_ASAP7_75t_R
  "hold2858",  # BUFx2_ASAP7_75t_R
  "hold2859",  # BUFx2_ASAP7_75t_R
  "hold2860",  # BUFx2_ASAP7_75t_R
  "hold2861",  # BUFx2_ASAP7_75t_R
  "hold2862",  # BUFx2_ASAP7_75t_R
  "hold2863",  # BUFx2_ASAP7_75t_R
  "hold2864",  # BUFx2_ASAP7_75t_R
  "hold2865",  # BUFx2_ASAP7_75t_R
  "hold2866",  # BUFx2_ASAP7_75t_R
  "hold2867",  # BUFx2_ASAP7_75t_R
  "hold2868",  # BUFx2_ASAP7_75t_R
  "hold2873",  # BUFx2_ASAP7_75t_R
  "hold2876",  # BUFx2_ASAP7_75t_R
  "hold2877",  # BUFx2_ASAP7_75t_R
  "hold2878",  # BUFx2_ASAP7_75t_R
  "hold2879",  # BUFx2_ASAP7_75t_R
  "hold2880",  # BUFx2_ASAP7_75t_R
  "hold2881",  # BUFx2_ASAP7_75t_R
  "hold2882",  # BUFx2_ASAP7_75t_R
  "hold2883",  # BUFx2_ASAP7_75t_R
  "hold2884",  # BUFx2_ASAP7_75t_R
  "hold2885",  # BUFx2_ASAP7_75t_R
  "hold2886",  # BUFx2_ASAP7_75t_R
  "hold2887",  # BUFx2_ASAP7_75t_R
  "hold2888",  # BUFx2_ASAP7_75t_R
  "hold2889",  # BUFx2_ASAP7_75t_R
  "hold2890",  # BUFx2_ASAP7_75t_R
  "hold2891",  # BUFx2_ASAP7_75t_R
  "hold2892",  # BUFx2_ASAP7_75t_R
  "hold2893",  # BUFx2_ASAP7_75t_R
  "hold2894",  # BUFx2_ASAP7_75t_R
  "hold2895",  # BUFx2_ASAP7_75t_R
  "hold2896",  # BUFx2_ASAP7_75t_R
  "hold2897",  # BUFx2_ASAP7_75t_R
  "hold2898",  # BUFx2_ASAP7_75t_R
  "hold2899",  # BUFx2_ASAP7_75t_R
  "hold2900",  # BUFx2_ASAP7_75t_R
  "hold2901",  # BUFx2_ASAP7_75t_R
  "hold2902",  # BUFx2_ASAP7_75t_R
  "hold2903",  # BUFx2_ASAP7_75t_R
  "hold2904",  # BUFx2_ASAP7_75t_R
  "hold2905",  # BUFx2_ASAP7_75t_R
  "hold2906",  # BUFx2_ASAP7_75t_R
  "hold2907",  # BUFx2_ASAP7_75t_R
  "hold2908",  # BUFx2_ASAP7_75t_R
  "hold2909",  # BUFx2_ASAP7_75t_R
  "hold2910",  # BUFx2_ASAP7_75t_R
  "hold2911",  # BUFx2_ASAP7_75t_R
  "hold2912",  # BUFx2_ASAP7_75t_R
  "hold2913",  # BUFx2_ASAP7_75t_R
  "hold2914",  # BUFx2_ASAP7_75t_R
  "hold2915",  # BUFx2_ASAP7_75t_R
  "hold2916",  # BUFx2_ASAP7_75t_R
  "hold2917",  # BUFx2_ASAP7_75t_R
  "hold2918",  # BUFx2_ASAP7_75t_R
  "hold2919",  # BUFx2_ASAP7_75t_R
  "hold2920",  # BUFx2_ASAP7_75t_R
  "hold2922",  # BUFx2_ASAP7_75t_R
  "hold2923",  # BUFx2_ASAP7_75t_R
  "hold2924",  # BUFx2_ASAP7_75t_R
  "hold2925",  # BUFx2_ASAP7_75t_R
  "hold2926",  # BUFx2_ASAP7_75t_R
  "hold2927",  # BUFx2_ASAP7_75t_R
  "hold2928",  # BUFx2_ASAP7_75t_R
  "hold2929",  # BUFx2_ASAP7_75t_R
  "hold2933",  # BUFx2_ASAP7_75t_R
  "hold2934",  # BUFx2_ASAP7_75t_R
  "hold2935",  # BUFx2_ASAP7_75t_R
  "hold2936",  # BUFx2_ASAP7_75t_R
  "hold2937",  # BUFx2_ASAP7_75t_R
  "hold2938",  # BUFx2_ASAP7_75t_R
  "hold2939",  # BUFx2_ASAP7_75t_R
  "hold2940",  # BUFx2_ASAP7_75t_R
  "hold2941",  # BUFx2_ASAP7_75t_R
  "hold2942",  # BUFx2_ASAP7_75t_R
  "hold2943",  # BUFx2_ASAP7_75t_R
  "hold2944",  # BUFx2_ASAP7_75t_R
  "hold2945",  # BUFx2_ASAP7_75t_R
  "hold2947",  # BUFx2_ASAP7_75t_R
  "hold2948",  # BUFx2_ASAP7_75t_R
  "hold2951",  # BUFx2_ASAP7_75t_R
  "hold2955",  # BUFx2_ASAP7_75t_R
  "hold2963",  # BUFx2_ASAP7_75t_R
  "hold2964",  # BUFx2_ASAP7_75t_R
  "hold2965",  # BUFx2_ASAP7_75t_R
  "hold2966",  # BUFx2_ASAP7_75t_R
  "hold2967",  # BUFx2_ASAP7_75t_R
  "hold2968",  # BUFx2_ASAP7_75t_R
  "hold2969",  # BUFx2_ASAP7_75t_R
  "hold2970",  # BUFx2_ASAP7_75t_R
  "hold2971",  # BUFx2_ASAP7_75t_R
  "hold2972",  # BUFx2_ASAP7_75t_R
  "hold2973",  # BUFx2_ASAP7_75t_R
  "hold2974",  # BUFx2_ASAP7_75t_R
  "hold2975",  # BUFx2_ASAP7_75t_R
  "hold2977",  # BUFx2_ASAP7_75t_R
  "hold2980",  # BUFx2_ASAP7_75t_R
  "hold2981",  # BUFx2_ASAP7_75t_R
  "hold2982",  # BUFx2_ASAP7_75t_R
  "hold2984",  # BUFx2_ASAP7_75t_R
  "hold2985",  # BUFx2_ASAP7_75t_R
  "hold2986",  # BUFx2_ASAP7_75t_R
  "hold2988",  # BUFx2_ASAP7_75t_R
  "hold2989",  # BUFx2_ASAP7_75t_R
  "hold2990",  # BUFx2_ASAP7_75t_R
  "hold2991",  # BUFx2_ASAP7_75t_R
  "hold2992",  # BUFx2_ASAP7_75t_R
  "hold2994",  # BUFx2_ASAP7_75t_R
  "hold2995",  # BUFx2_ASAP7_75t_R
  "hold2996",  # BUFx2_ASAP7_75t_R
  "hold2997",  # BUFx2_ASAP7_75t_R
  "hold2999",  # BUFx2_ASAP7_75t_R
  "hold3002",  # BUFx2_ASAP7_75t_R
  "hold3003",  # BUFx2_ASAP7_75t_R
  "hold3004",  # BUFx2_ASAP7_75t_R
  "hold3005",  # BUFx2_ASAP7_75t_R
  "hold3006",  # BUFx2_ASAP7_75t_R
  "hold3007",  # BUFx2_ASAP7_75t_R
  "hold3008",  # BUFx2_ASAP7_75t_R
  "hold3009",  # BUFx2_ASAP7_75t_R
  "hold3010",  # BUFx2_ASAP7_75t_R
  "hold3011",  # BUFx2_ASAP7_75t_R
  "hold3013",  # BUFx2_ASAP7_75t_R
  "hold3014",  # BUFx2_ASAP7_75t_R
  "hold3015",  # BUFx2_ASAP7_75t_R
  "hold3016",  # BUFx2_ASAP7_75t_R
  "hold3017",  # BUFx2_ASAP7_75t_R
  "hold3018",  # BUFx2_ASAP7_75t_R
  "hold3020",  # BUFx2_ASAP7_75t_R
  "hold3021",  # BUFx2_ASAP7_75t_R
  "hold3022",  # BUFx2_ASAP7_75t_R
  "hold3023",  # BUFx2_ASAP7_75t_R
  "hold3025",  # BUFx2_ASAP7_75t_R
  "hold3026",  # BUFx2_ASAP7_75t_R
  "hold3027",  # BUFx2_ASAP7_75t_R
  "hold3028",  # BUFx2_ASAP7_75t_R
  "hold3029",  # BUFx2_ASAP7_75t_R
  "hold3030",  # BUFx2_ASAP7_75t_R
  "hold3031",  # BUFx2_ASAP7_75t_R
  "hold3032",  # BUFx2_ASAP7_75t_R
  "hold3033",  # BUFx2_ASAP7_75t_R
  "hold3034",  # BUFx2_ASAP7_75t_R
  "hold3035",  # BUFx2_ASAP7_75t_R
  "hold3036",  # BUFx2_ASAP7_75t_R
  "hold3037",  # BUFx2_ASAP7_75t_R
  "hold3038",  # BUFx2_ASAP7_75t_R
  "hold3040",  # BUFx2_ASAP7_75t_R
  "hold3041",  # BUFx2_ASAP7_75t_R
  "hold3042",  # BUFx2_ASAP7_75t_R
  "hold3043",  # BUFx2_ASAP7_75t_R
  "hold3044",  # BUFx2_ASAP7_75t_R
  "hold3045",  # BUFx2_ASAP7_75t_R
  "hold3046",  # BUFx2_ASAP7_75t_R
  "hold3047",  # BUFx2_ASAP7_75t_R
  "hold3048",  # BUFx2_ASAP7_75t_R
  "hold3049",  # BUFx2_ASAP7_75t_R
  "hold3050",  # BUFx2_ASAP7_75t_R
  "hold3051",  # BUFx2_ASAP7_75t_R
  "hold3052",  # BUFx2_ASAP7_75t_R
  "hold3053",  # BUFx2_ASAP7_75t_R
  "hold3055",  # BUFx2_ASAP7_75t_R
  "hold3056",  # BUFx2_ASAP7_75t_R
  "hold3057",  # BUFx2_ASAP7_75t_R
  "hold3058",  # BUFx2_ASAP7_75t_R
  "hold3059",  # BUFx2_ASAP7_75t_R
  "hold3060",  # BUFx2_ASAP7_75t_R
  "hold3061",  # BUFx2_ASAP7_75t_R
  "hold3062",  # BUFx2_ASAP7_75t_R
  "hold3064",  # BUFx2_ASAP7_75t_R
  "hold3065",  # BUFx2_ASAP7_75t_R
  "hold3066",  # BUFx2_ASAP7_75t_R
  "hold3067",  # BUFx2_ASAP7_75t_R
  "hold3068",  # BUFx2_ASAP7_75t_R
  "hold3069",  # BUFx2_ASAP7_75t_R
  "hold3070",  # BUFx2_ASAP7_75t_R
  "hold3071",  # BUFx2_ASAP7_75t_R
  "hold3072",  # BUFx2_ASAP7_75t_R
  "hold3074",  # BUFx2_ASAP7_75t_R
  "hold3075",  # BUFx2_ASAP7_75t_R
  "hold3076",  # BUFx2_ASAP7_75t_R
  "hold3077",  # BUFx2_ASAP7_75t_R
  "hold3078",  # BUFx2_ASAP7_75t_R
  "hold3079",  # BUFx2_ASAP7_75t_R
  "hold3080",  # BUFx2_ASAP7_75t_R
  "hold3081",  # BUFx2_ASAP7_75t_R
  "hold3082",  # BUFx2_ASAP7_75t_R
  "hold3083",  # BUFx2_ASAP7_75t_R
  "hold3084",  # BUFx2_ASAP7_75t_R
  "hold3085",  # BUFx2_ASAP7_75t_R
  "hold3086",  # BUFx2_ASAP7_75t_R
  "hold3087",  # BUFx2_ASAP7_75t_R
  "hold3088",  # BUFx2_ASAP7_75t_R
  "hold3089",  # BUFx2_ASAP7_75t_R
  "hold3090",  # BUFx2_ASAP7_75t_R
  "hold3091",  # BUFx2_ASAP7_75t_R
  "hold3092",  # BUFx2_ASAP7_75t_R
  "hold3093",  # BUFx2_ASAP7_75t_R
  "hold3094",  # BUFx2_ASAP7_75t_R
  "hold3095",  # BUFx2_ASAP7_75t_R
  "hold3096",  # BUFx2_ASAP7_75t_R
  "hold3097",  # BUFx2_ASAP7_75t_R
  "hold3098",  # BUFx2_ASAP7_75t_R
  "hold3100",  # BUFx2_ASAP7_75t_R
  "hold3101",  # BUFx2_ASAP7_75t_R
  "hold3102",  # BUFx2_ASAP7_75t_R
  "hold3103",  # BUFx2_ASAP7_75t_R
  "hold3104",  # BUFx2_ASAP7_75t_R
  "hold3105",  # BUFx2_ASAP7_75t_R
  "hold3106",  # BUFx2_ASAP7_75t_R
  "hold3107",  # BUFx2_ASAP7_75t_R
  "hold3108",  # BUFx2_ASAP7_75t_R
  "hold3109",  # BUFx2_ASAP7_75t_R
  "hold3110",  # BUFx2_ASAP7_75t_R
  "hold3111",  # BUFx2_ASAP7_75t_R
  "hold3112",  # BUFx2_ASAP7_75t_R
  "hold3113",  # BUFx2_ASAP7_75t_R
  "hold3114",  # BUFx2_ASAP7_75t_R
  "hold3115",  # BUFx2_ASAP7_75t_R
  "hold3116",  # BUFx2_ASAP7_75t_R
  "hold3117",  # BUFx2_ASAP7_75t_R
  "hold3118",  # BUFx2_ASAP7_75t_R
  "hold3119",  # BUFx2_ASAP7_75t_R
  "hold3120",  # BUFx2_ASAP7_75t_R
  "hold3121",  # BUFx2_ASAP7_75t_R
  "hold3122",  # BUFx2_ASAP7_75t_R
  "hold3123",  # BUFx2_ASAP7_75t_R
  "hold3124",  # BUFx2_ASAP7_75t_R
  "hold3125",  # BUFx2_ASAP7_75t_R
  "hold3126",  # BUFx2_ASAP7_75t_R
  "hold3127",  # BUFx2_ASAP7_75t_R
  "hold3128",  # BUFx2_ASAP7_75t_R
  "hold3129",  # BUFx2_ASAP7_75t_R
  "hold3130",  # BUFx2_ASAP7_75t_R
  "hold3131",  # BUFx2_ASAP7_75t_R
  "hold3132",  # BUFx2_ASAP7_75t_R
  "hold3133",  # BUFx2_ASAP7_75t_R
  "hold3134",  # BUFx2_ASAP7_75t_R
  "hold3135",  # BUFx2_ASAP7_75t_R
  "hold3136",  # BUFx2_ASAP7_75t_R
  "hold3137",  # BUFx2_ASAP7_75t_R
  "hold3138",  # BUFx2_ASAP7_75t_R
  "hold3139",  # BUFx2_ASAP7_75t_R
  "hold3140",  # BUFx2_ASAP7_75t_R
  "hold3141",  # BUFx2_ASAP7_75t_R
  "hold3142",  # BUFx2_ASAP7_75t_R
  "hold3143",  # BUFx2_ASAP7_75t_R
  "hold3144",  # BUFx2_ASAP7_75t_R
  "hold3145",  # BUFx2_ASAP7_75t_R
  "hold3146",  # BUFx2_ASAP7_75t_R
  "hold3147",  # BUFx2_ASAP7_75t_R
  "hold3148",  # BUFx2_ASAP7_75t_R
  "hold3149",  # BUFx2_ASAP7_75t_R
  "hold3150",  # BUFx2_ASAP7_75t_R
  "hold3151",  # BUFx2_ASAP7_75t_R
  "hold3152",  # BUFx2_ASAP7_75t_R
  "hold3153",  # BUFx2_ASAP7_75t_R
  "hold3154",  # BUFx2_ASAP7_75t_R
  "hold3155",  # BUFx2_ASAP7_75t_R
  "hold3156",  # BUFx2_ASAP7_75t_R
  "hold3157",  # BUFx2_ASAP7_75t_R
  "hold3158",  # BUFx2_ASAP7_75t_R
  "hold3159",  # BUFx2_ASAP7_75t_R
  "hold3160",  # BUFx2_ASAP7_75t_R
  "hold3161",  # BUFx2_ASAP7_75t_R
  "hold3162",  # BUFx2_ASAP7_75t_R
  "hold3163",  # BUFx2_ASAP7_75t_R
  "hold3164",  # BUFx2_ASAP7_75t_R
  "hold3165",  # BUFx2_ASAP7_75t_R
  "hold3166",  # BUFx2_ASAP7_75t_R
  "hold3167",  # BUFx2_ASAP7_75t_R
  "hold3168",  # BUFx2_ASAP7_75t_R
  "hold3169",  # BUFx2_ASAP7_75t_R
  "hold3170",  # BUFx2_ASAP7_75t_R
  "hold3171",  # BUFx2_ASAP7_75t_R
  "hold3172",  # BUFx2_ASAP7_75t_R
  "hold3173",  # BUFx2_ASAP7_75t_R
  "hold3174",  # BUFx2_ASAP7_75t_R
  "hold3175",  # BUFx2_ASAP7_75t_R
  "hold3176",  # BUFx2_ASAP7_75t_R
  "hold3177",  # BUFx2_ASAP7_75t_R
  "hold3178",  # BUFx2_ASAP7_75t_R
  "hold3179",  # BUFx2_ASAP7_75t_R
  "hold3180",  # BUFx2_ASAP7_75t_R
  "hold3181",  # BUFx2_ASAP7_75t_R
  "hold3182",  # BUFx2_ASAP7_75t_R
  "hold3183",  # BUFx2_ASAP7_75t_R
  "hold3184",  # BUFx2_ASAP7_75t_R
  "hold3185",  # BUFx2_ASAP7_75t_R
  "hold3186",  # BUFx2_ASAP7_75t_R
  "hold3187",  # BUFx2_ASAP7_75t_R
  "hold3188",  # BUFx2_ASAP7_75t_R
  "hold3189",  # BUFx2_ASAP7_75t_R
  "hold3190",  # BUFx2_ASAP7_75t_R
  "hold3191",  # BUFx2_ASAP7_75t_R
  "hold3192",  # BUFx2_ASAP7_75t_R
  "hold3193",  # BUFx2_ASAP7_75t_R
  "hold3194",  # BUFx2_ASAP7_75t_R
  "hold3195",  # BUFx2_ASAP7_75t_R
  "hold3196",  # BUFx2_ASAP7_75t_R
  "hold3197",  # BUFx2_ASAP7_75t_R
  "hold3198",  # BUFx2_ASAP7_75t_R
  "hold3199",  # BUFx2_ASAP7_75t_R
  "hold3200",  # BUFx2_ASAP7_75t_R
  "hold3201",  # BUFx2_ASAP7_75t_R
  "hold3202",  # BUFx2_ASAP7_75t_R
  "hold3203",  # BUFx2_ASAP7_75t_R
  "hold3204",  # BUFx2_ASAP7_75t_R
  "hold3205",  # BUFx2_ASAP7_75t_R
  "hold3206",  # BUFx2_ASAP7_75t_R
  "hold3207",  # BUFx2_ASAP7_75t_R
  "hold3208",  # BUFx2_ASAP7_75t_R
  "hold3209",  # BUFx2_ASAP7_75t_R
  "hold3210",  # BUFx2_ASAP7_75t_R
  "hold3211",  # BUFx2_ASAP7_75t_R
  "hold3212",  # BUFx2_ASAP7_75t_R
  "hold3213",  # BUFx2_ASAP7_75t_R
  "hold3214",  # BUFx2_ASAP7_75t_R
  "hold3215",  # BUFx2_ASAP7_75t_R
  "hold3216",  # BUFx2_ASAP7_75t_R
  "hold3217",  # BUFx2_ASAP7_75t_R
  "hold3218",  # BUFx2_ASAP7_75t_R
  "hold3219",  # BUFx2_ASAP7_75t_R
  "hold3220",  # BUFx2_ASAP7_75t_R
  "hold3221",  # BUFx2_ASAP7_75t_R
  "hold3222",  # BUFx2_ASAP7_75t_R
  "hold3223",  # BUFx2_ASAP7_75t_R
  "hold3224",  # BUFx2_ASAP7_75t_R
  "hold3225",  # BUFx2_ASAP7_75t_R
  "hold3226",  # BUFx2_ASAP7_75t_R
  "hold3227",  # BUFx2_ASAP7_75t_R
  "hold3228",  # BUFx2_ASAP7_75t_R
  "hold3229",  # BUFx2_ASAP7_75t_R
  "hold3230",  # BUFx2_ASAP7_75t_R
  "hold3231",  # BUFx2_ASAP7_75t_R
  "hold3232",  # BUFx2_ASAP7_75t_R
  "hold3233",  # BUFx2_ASAP7_75t_R
  "hold3234",  # BUFx2_ASAP7_75t_R
  "hold3235",  # BUFx2_ASAP7_75t_R
  "hold3236",  # BUFx2_ASAP7_75t_R
  "hold3237",  # BUFx2_ASAP7_75t_R
  "hold3238",  # BUFx2_ASAP7_75t_R
  "hold3239",  # BUFx2_ASAP7_75t_R
  "hold3240",  # BUFx2_ASAP7_75t_R
  "hold3241",  # BUFx2_ASAP7_75t_R
  "hold3242",  # BUFx2_ASAP7_75t_R
  "hold3243",  # BUFx2_ASAP7_75t_R
  "hold3244",  # BUFx2_ASAP7_75t_R
  "hold3245",  # BUFx2_ASAP7_75t_R
  "hold3246",  # BUFx2_ASAP7_75t_R
  "hold3247",  # BUFx2_ASAP7_75t_R
  "hold3248",  # BUFx2_ASAP7_75t_R
  "hold3249",  # BUFx2_ASAP7_75t_R
  "hold3250",  # BUFx2_ASAP7_75t_R
  "hold3251",  # BUFx2_ASAP7_75t_R
  "hold3252",  # BUFx2_ASAP7_75t_R
  "hold3253",  # BUFx2_ASAP7_75t_R
  "hold3254",  # BUFx2_ASAP7_75t_R
  "hold3255",  # BUFx2_ASAP7_75t_R
  "hold3256",  # BUFx2_ASAP7_75t_R
  "hold3257",  # BUFx2_ASAP7_75t_R
  "hold3258",  # BUFx2_ASAP7_75t_R
  "hold3259",  # BUFx2_ASAP7_75t_R
  "hold3260",  # BUFx2_ASAP7_75t_R
  "hold3261",  # BUFx2_ASAP7_75t_R
  "hold3262",  # BUFx2_ASAP7_75t_R
  "hold3263",  # BUFx2_ASAP7_75t_R
  "hold3264",  # BUFx2_ASAP7_75t_R
  "hold3265",  # BUFx2_ASAP7_75t_R
  "hold3266",  # BUFx2_ASAP7_75t_R
  "hold3267",  # BUFx2_ASAP7_75t_R
  "hold3268",  # BUFx2_ASAP7_75t_R
  "hold3269",  # BUFx2_ASAP7_75t_R
  "hold3270",  # BUFx2_ASAP7_75t_R
  "hold3271",  # BUFx2_ASAP7_75t_R
  "hold3272",  # BUFx2_ASAP7_75t_R
  "hold3273",  # BUFx2_ASAP7_75t_R
  "hold3274",  # BUFx2_ASAP7_75t_R
  "hold3275",  # BUFx2_ASAP7_75t_R
  "hold3276",  # BUFx2_ASAP7_75t_R
  "hold3277",  # BUFx2_ASAP7_75t_R
  "hold3278",  # BUFx2_ASAP7_75t_R
  "hold3279",  # BUFx2_ASAP7_75t_R
  "hold3280",  # BUFx2_ASAP7_75t_R
  "hold3281",  # BUFx2_ASAP7_75t_R
  "hold3282",  # BUFx2_ASAP7_75t_R
  "hold3283",  # BUFx2_ASAP7_75t_R
  "hold3284",  # BUFx2_ASAP7_75t_R
  "hold3285",  # BUFx2_ASAP7_75t_R
  "hold3286",  # BUFx2_ASAP7_75t_R
  "hold3287",  # BUFx2_ASAP7_75t_R
  "hold3288",  # BUFx2_ASAP7_75t_R
  "hold3289",  # BUFx2_ASAP7_75t_R
  "hold3290",  # BUFx2_ASAP7_75t_R
  "hold3291",  # BUFx2_ASAP7_75t_R
  "hold3292",  # BUFx2_ASAP7_75t_R
  "hold3293",  # BUFx2_ASAP7_75t_R
  "hold3294",  # BUFx2_ASAP7_75t_R
  "hold3295",  # BUFx2_ASAP7_75t_R
  "hold3296",  # BUFx2_ASAP7_75t_R
  "hold3297",  # BUFx2_ASAP7_75t_R
  "hold3298",  # BUFx2_ASAP7_75t_R
  "hold3299",  # BUFx2_ASAP7_75t_R
  "hold3300",  # BUFx2_ASAP7_75t_R
  "hold3301",  # BUFx2_ASAP7_75t_R
  "hold3302",  # BUFx2_ASAP7_75t_R
  "hold3303",  # BUFx2_ASAP7_75t_R
  "hold3304",  # BUFx2_ASAP7_75t_R
  "hold3305",  # BUFx2_ASAP7_75t_R
  "hold3306",  # BUFx2_ASAP7_75t_R
  "hold3307",  # BUFx2_ASAP7_75t_R
  "hold3308",  # BUFx2_ASAP7_75t_R
  "hold3309",  # BUFx2_ASAP7_75t_R
  "hold3310",  # BUFx2_ASAP7_75t_R
  "hold3311",  # BUFx2_ASAP7_75t_R
  "hold3312",  # BUFx2_ASAP7_75t_R
  "hold3313",  # BUFx2_ASAP7_75t_R
  "hold3314",  # BUFx2_ASAP7_75t_R
  "hold3315",  # BUFx2_ASAP7_75t_R
  "hold3316",  # BUFx2_ASAP7_75t_R
  "hold3317",  # BUFx2_ASAP7_75t_R
  "hold3318",  # BUFx2_ASAP7_75t_R
  "hold3319",  # BUFx2_ASAP7_75t_R
  "hold3320",  # BUFx2_ASAP7_75t_R
  "hold3321",  # BUFx2_ASAP7_75t_R
  "hold3322",  # BUFx2_ASAP7_75t_R
  "hold3323",  # BUFx2_ASAP7_75t_R
  "hold3324",  # BUFx2_ASAP7_75t_R
  "hold3325",  # BUFx2_ASAP7_75t_R
  "hold3326",  # BUFx2_ASAP7_75t_R
  "hold3327",  # BUFx2_ASAP7_75t_R
  "hold3328",  # BUFx2_ASAP7_75t_R
  "hold3329",  # BUFx2_ASAP7_75t_R
  "hold3330",  # BUFx2_ASAP7_75t_R
  "hold3331",  # BUFx2_ASAP7_75t_R
  "hold3332",  # BUFx2_ASAP7_75t_R
  "hold3333",  # BUFx2_ASAP7_75t_R
  "hold3334",  # BUFx2_ASAP7_75t_R
  "hold3335",  # BUFx2_ASAP7_75t_R
  "hold3336",  # BUFx2_ASAP7_75t_R
  "hold3338",  # BUFx2_ASAP7_75t_R
  "hold3339",  # BUFx2_ASAP7_75t_R
  "hold3340",  # BUFx2_ASAP7_75t_R
  "hold3341",  # BUFx2_ASAP7_75t_R
  "hold3342",  # BUFx2_ASAP7_75t_R
  "hold3343",  # BUFx2_ASAP7_75t_R
  "hold3344",  # BUFx2_ASAP7_75t_R
  "hold3345",  # BUFx2_ASAP7_75t_R
  "hold3346",  # BUFx2_ASAP7_75t_R
  "hold3347",  # BUFx2_ASAP7_75t_R
  "hold3348",  # BUFx2_ASAP7_75t_R
  "hold3349",  # BUFx2_ASAP7_75t_R
  "hold3350",  # BUFx2_ASAP7_75t_R
  "hold3351",  # BUFx2_ASAP7_75t_R
  "hold3352",  # BUFx2_ASAP7_75t_R
  "hold3353",  # BUFx2_ASAP7_75t_R
  "hold3354",  # BUFx2_ASAP7_75t_R
  "hold3355",  # BUFx2_ASAP7_75t_R
  "hold3356",  # BUFx2_ASAP7_75t_R
  "hold3357",  # BUFx2_ASAP7_75t_R
  "hold3358",  # BUFx2_ASAP7_75t_R
  "hold3359",  # BUFx2_ASAP7_75t_R
  "hold3360",  # BUFx2_ASAP7_75t_R
  "hold3361",  # BUFx2_ASAP7_75t_R
  "hold3362",  # BUFx2_ASAP7_75t_R
  "hold3363",  # BUFx2_ASAP7_75t_R
  "hold3364",  # BUFx2_ASAP7_75t_R
  "hold3365",  # BUFx2_ASAP7_75t_R
  "hold3366",  # BUFx2_ASAP7_75t_R
  "hold3367",  # BUFx2_ASAP7_75t_R
  "hold3368",  # BUFx2_ASAP7_75t_R
  "hold3369",  # BUFx2_ASAP7_75t_R
  "hold3370",  # BUFx2_ASAP7_75t_R
  "hold3371",  # BUFx2_ASAP7_75t_R
  "hold3372",  # BUFx2_ASAP7_75t_R
  "hold3373",  # BUFx2_ASAP7_75t_R
  "hold3374",  # BUFx2_ASAP7_75t_R
  "hold3375",  # BUFx2_ASAP7_75t_R
  "hold3376",  # BUFx2_ASAP7_75t_R
  "hold3377",  # BUFx2_ASAP7_75t_R
  "hold3378",  # BUFx2_ASAP7_75t_R
  "hold3379",  # BUFx2_ASAP7_75t_R
  "hold3380",  # BUFx2_ASAP7_75t_R
  "hold3381",  # BUFx2_ASAP7_75t_R
  "hold3382",  # BUFx2_ASAP7_75t_R
  "hold3383",  # BUFx2_ASAP7_75t_R
  "hold3384",  # BUFx2_ASAP7_75t_R
  "hold3385",  # BUFx2_ASAP7_75t_R
  "hold3386",  # BUFx2_ASAP7_75t_R
  "hold3387",  # BUFx2_ASAP7_75t_R
  "hold3388",  # BUFx2_ASAP7_75t_R
  "hold3389",  # BUFx2_ASAP7_75t_R
  "hold3390",  # BUFx2_ASAP7_75t_R
  "hold3391",  # BUFx2_ASAP7_75t_R
  "hold3392",  # BUFx2_ASAP7_75t_R
  "hold3393",  # BUFx2_ASAP7_75t_R
  "hold3394",  # BUFx2_ASAP7_75t_R
  "hold3395",  # BUFx2_ASAP7_75t_R
  "hold3396",  # BUFx2_ASAP7_75t_R
  "hold3397",  # BUFx2_ASAP7_75t_R
  "hold3398",  # BUFx2_ASAP7_75t_R
  "hold3399",  # BUFx2_ASAP7_75t_R
  "hold3400",  # BUFx2_ASAP7_75t_R
  "hold3401",  # BUFx2_ASAP7_75t_R
  "hold3402",  # BUFx2_ASAP7_75t_R
  "hold3403",  # BUFx2_ASAP7_75t_R
  "hold3404",  # BUFx2_ASAP7_75t_R
  "hold3405",  # BUFx2_ASAP7_75t_R
  "hold3406",  # BUFx2_ASAP7_75t_R
  "hold3407",  # BUFx2_ASAP7_75t_R
  "hold3408",  # BUFx2_ASAP7_75t_R
  "hold3409",  # BUFx2_ASAP7_75t_R
  "hold3410",  # BUFx2_ASAP7_75t_R
  "hold3411",  # BUFx2_ASAP7_75t_R
  "hold3412",  # BUFx2_ASAP7_75t_R
  "hold3413",  # BUFx2_ASAP7_75t_R
  "hold3414",  # BUFx2_ASAP7_75t_R
  "hold3415",  # BUFx2_ASAP7_75t_R
  "hold3416",  # BUFx2_ASAP7_75t_R
  "hold3417",  # BUFx2_ASAP7_75t_R
  "hold3418",  # BUFx2_ASAP7_75t_R
]
